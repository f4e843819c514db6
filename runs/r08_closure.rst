.. ============================================================
.. r08_closure.rst
.. First closure run from a fresh clone
.. ============================================================

=============================================
R08 First closure run, verdict FAIL on a goal
=============================================

1 Run
=====

A fresh clone of commit 0adb3da (RTL 71cbfe9, macro derate of R07, scan-enable repair of the routing and ECO stages,
clock report of R06) was built with an empty build folder by ``make signoff`` and then ``make views``. The flow and
the whole sign-off took 43 minutes. The layout was identical to the one built in the work tree (same ``final.def``).

2 Result
========

Every check but one passed. The verdict was SIGNOFF FAIL on the die-width goal of the project's own configuration.

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_width_um/min: 236.36 (at least 236.5)
   SIGNOFF FAIL saltarello_dnr (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The floorplan script derived the outline from the netlist's area at every run. The netlist under the new macro
derate has 44,437 cells against 44,690 at RTL freeze, so the die came out 0.216 um narrower than the outline fixed at
freeze, within the locked area limit (37,843 against 37,878 um2) but outside the own goal. ``make views`` stopped on
the port-arc comparison at SS, where the timing model's setup of ``s_axis_tdata[15]`` read 24.1 ps more than the
layout's, beyond the 3 ps tolerance and the 15 ps listed allowance. The figures that did pass are listed below.

=====================================  ======================  ==========================
Figure                                 Value                   Limit
=====================================  ======================  ==========================
Setup slack, func, SS                  +10.5 ps                0 or more
Hold slack, func, FF                   +11.0 ps                0 or more
Insertion delay, skew at SS            215.9 ps, 16.7 ps       none
Port registers against the mean        8.7 ps (own report)     30 ps
Static IR drop                         1.45% VDD, 1.60% VSS    3% per rail
Router violations, DRC rules failed    0, 0                    0
Placed cells                           52,526                  about 50,000
Utilization over the L, floorplan      53.3% (own check)       54% within 1 point
Mutants caught                         90.0%, control 85.0%    85% and 70%
Lines and branches covered             99.4% and 98.8%         90%
Power, workload                        80.8 mW                 none
=====================================  ======================  ==========================

3 Fix
=====

The floorplan now sets the frozen outline in whole sites and rows (4,381 by 593, lower arm 327 rows, left arm 2,629
sites), and the views target writes every view before the port-arc comparison and reports both corners before it
fails. Both changes went into the next run, R09.

4 Not checked
=============

The port-arc difference at SS was not explained in this run. It is on the safe side (the model is more pessimistic
than the layout), and the FF comparison, run by hand, passed.
