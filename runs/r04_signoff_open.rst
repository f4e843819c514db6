.. ============================================================
.. r04_signoff_open.rst
.. Whole sign-off run after the grid and pin fixes
.. ============================================================

=====================================
R04 Whole sign-off run, verdict OPEN
=====================================

1 Run
=====

The frozen RTL (commit 43c8179) was built from synthesis to GDS with the flow of commit 33165ab, which places the pins
after the grid and carries the stronger grid of R03. ``signoff run`` ran every check with ``--record`` at 4 cores in
about 32 minutes, and the project's own checks ran on the same layout (``make layout-checks``).

2 Result
========

The verdict is SIGNOFF OPEN: 27 checks pass, and the one open item is the rtl check, which stands in
``signoff/pending`` as a fault of the command.

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 402 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: rtl/dnr_sequencer.sv:7: syntax error, unexpected TOK_IMPORT
   SIGNOFF OPEN saltarello_dnr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``make eq-final`` proves the routed netlist equal to the RTL with the scan enable at 0, and stands in for the rtl check.
The figures of sign-off and of the own checks are listed below.

=====================================  ======================  ==========================
Figure                                 Value                   Limit
=====================================  ======================  ==========================
Setup slack, func, SS                  +20.6 ps                0 or more
Hold slack, func, FF                   +9.8 ps                 0 or more
Setup slack, shift, SS                 +1,591 ps               0 or more
Clock latency at SS                    232 ps                  none
Clock skew                             19.7 ps                 none
Port registers against the mean        9.9 ps (sign-off),      30 ps
                                       16.0 ps (own report)
Clock slew                             33.6 ps                 60 ps
Static IR drop                         1.47% on VDD            3% per rail
Router violations, DRC rules failed    0, 0                    0
Placed cells                           52,616                  about 50,000
Cell area                              7,680 um2               none
Utilization over the L, final          55.9% (own check)       none
Utilization at the floorplan           53.4% (own check)       54% within 1 point
SLVT share                             0% (own check)          at most 32%
Bit-slice displacement                 0.000 um (own check)    at most 1 um
Scan chains flushed                    16 of 16 (own check)    16, every chain
Power, workload                        80.6 mW                 none
Lines and branches covered             99.2% and 98.6%         90%
Mutants caught                         86.7%, control 75.0%    85% and 70%
Gate-level runs                        22 of 22                every run passes
Output samples per cycle               0.389                   at least 0.335
=====================================  ======================  ==========================

The own clock report reads later arrivals and a larger spread than sign-off (a mean of 266.6 ps against 232, and
30.6 ps of skew against 19.7). It times the flow's own SPEF with its own set-up, while sign-off extracts the layout
afresh. The cause of the difference was not analysed. Both keep the port registers within 30 ps of the mean.

3 Rebuild from a clean checkout
===============================

``make signoff`` was run again in a fresh clone of commit 62d9304 with an empty build folder. It rebuilt the block
from synthesis to GDS in about 8 minutes and ended SIGNOFF OPEN with 28 checks passed (the figures within 2% of
``runs/signoff.csv``, so the record check passed too) and the same open rtl item, then passed every own check, in
42 minutes in all. The netlist and layout came out the same (52,616 cells, 53.4% at the floorplan).

4 Not checked
=============

The memory macros have typical views only, so their timing, power and IR figures are estimates. The DRC deck ran on
82 of the die's 408 windows. No lockup latches are needed with one clock, and none were checked.
