.. ============================================================
.. r09_closure.rst
.. Closure run in the frozen outline
.. ============================================================

=====================================
R09 Closure run in the frozen outline
=====================================

1 Run
=====

A fresh clone of commit b817b47, which sets the outline fixed at RTL freeze in whole sites and rows, was built with an
empty build folder by ``make signoff``. The flow reached GDS with a setup WNS of +8.8 ps at SS on its own extraction,
against -5.2 ps in R08, and the whole sign-off ran at 4 cores.

The make process was stopped by hand 27 minutes in, when another clone's run was being stopped and the same command
line was matched. The sign-off process itself went on and wrote its report, but the project's own layout checks and
``make views`` did not run in this clone. Those ran in R11 on the same code.

2 Result
========

The verdict is SIGNOFF PASS with 28 checks passed and nothing open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1493 s
   PASS  mutants      2 of 2 items passed, 1615 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The main figures are listed below against R08.

=====================================  ======================  ======================  ==============
Figure                                 R08                     R09                     Limit
=====================================  ======================  ======================  ==============
Die                                    236.358 x 160.110 um    236.574 x 160.110 um    37,878 um2
Setup slack, func, SS                  +10.5 ps                +14.0 ps                0 or more
Hold slack, func, FF                   +11.0 ps                +8.1 ps                 0 or more
Setup slack, shift, SS                 +1,609 ps               +1,612 ps               0 or more
Insertion delay, skew (sign-off)       216 ps, 22.1 ps         230 ps, 18.6 ps         none
Port registers against the mean        8.9 ps                  12.9 ps                 44.5 ps (30 ps
                                                                                       own)
Static IR drop, VDD and VSS            1.45%, 1.60%            1.49%, 1.53%            3% per rail
Router violations, DRC rules failed    0, 0                    0, 0                    0
Placed cells                           52,526                  51,972                  about 50,000
Power, workload at TT                  80.8 mW                 81.5 mW                 none
Mutants caught                         90.0%, control 85.0%    90.0%, control 85.0%    85% and 70%
=====================================  ======================  ======================  ==============

3 Not checked
=============

The own checks (utilization, SLVT share, bit-slice displacement, clock report, scan flush, four-state reset, routed
equivalence) and the views were not run in this clone. The lock check is not applicable in a clone outside the
project's own work area, where the locked limits cannot be compared.
