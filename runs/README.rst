.. ============================================================
.. README.rst
.. Table of implementation runs
.. ============================================================

==========================
Saltarello-DNR run records
==========================

Each run that decided something has a record in this folder. The table below lists them in order. Slack is at the
slow corner (SS) with 5% OCV and 25 ps of setup uncertainty, and hold at the fast corner (FF) with 8 ps. A dash means
that the stage did not produce the figure.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 12 8 8 8 8 8 12 20

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - R01
     - 43c8179
     - Placement
     - +11.8
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 44,699 / 51,338
     - ``r01_trial_netlist.rst``
   * - R02
     - 43c8179
     - Sign-off
     - +23.7
     - 0
     - +9.8
     - 0
     - 2
     - 44,690 / 52,272
     - ``r02_first_signoff.rst``
   * - R03
     - 43c8179
     - Sign-off, selected checks
     - +20.6
     - 0
     - +9.8
     - 0
     - 0
     - 44,699 / 52,616
     - ``r03_power_grid.rst``
   * - R04
     - 43c8179
     - Sign-off, OPEN
     - +20.6
     - 0
     - +9.8
     - 0
     - 0
     - 44,690 / 52,616
     - ``r04_signoff_open.rst``
