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
     - c0b5a6d
     - Placement
     - +13.4
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 45,139 / 51,460
     - ``r01_trial_netlist.rst``
