.. ============================================================
.. r25_rect_first.rst
.. First layout of the rectangular derivative
.. ============================================================

==============================================
R25 First layout of the rectangular derivative
==============================================

1 Run
=====

The rectangle of specification section 14 was built from the floorplan as first written (commit d311e72), on 4 threads beside a build of the L on 6: ``make pin-places-rect``, ``make OUTLINE=rect
place``, then ``make OUTLINE=rect gds``, ``make OUTLINE=rect early``, the sign-off of ``saltarello_dnr_rect`` in its
own folder, ``make OUTLINE=rect views``, ``make OUTLINE=rect layout-checks``, ``buffer-counts``, ``power-split`` and
``views-power``. The L built beside it gave the final DEF of release 2.1 byte for byte (SHA-256 754e102c2a0e...), and
so did a build of commit fd765ee itself (``make def-reference``).

2 Placement
===========

The placement was judged before the later stages. Every path group was positive at 800 ps with scan flops, clock
gates, OCV and uncertainty in: the worst path, from the temporal stage's column valid into its sums, had +4.4 ps,
as in the L at the same stage. The floorplan check passed with 60.1% at the floorplan and 61.0%
placed, every pin on its edge and 16 chains of 535 or 536 flops, and the bit slices stood on their sites. The
picture of the placement showed the logic gathered around the fetch channels and between the window row and the
vector memory, the cube register files with open rows around them, and no crowding at the channels' mouths. The
early sign-off passed its five checks (lock, placement, exceptions, constrained, sdc) in 78 s.

.. code-block:: text

   placed: cells 50849, WNS 4.4 ps, TNS 0.0 ps
   spares: 65 islands, 65 on the grid, farthest row position 12.9 um from an island
   spares: 910 cells, 115.6 um2, 1.54% of 7493.6 um2 of standard cells

3 Layout
========

The stages ran with the tree settings, macro feeds, hold margins and RVT stage of release 2.1. The stage summaries are
listed below against the L's build of the same scripts.

====================================  ====================  ====================
Stage, figure of the router's timer   L                     Rectangle
====================================  ====================  ====================
Tree, setup / hold WNS (ps)           -2.0 / +12.0          +1.0 / +9.7
SLVT swap, cells                      554                   400
Global route, setup WNS (ps)          -12.2                 -29.3
Global-route repair, setup WNS (ps)   +7.8                  -5.7
RVT stage, cells swapped              10,984                9,375
Routed repair, setup / hold WNS (ps)  +4.9 / +15.1          +4.5 / +15.0
Router violations at finish           0                     0
====================================  ====================  ====================

The vector memory's feed came out 39.6 ps after the registers' mean at the tree stage (the L's 17.1 ps), and the
registers latest on the tree, the fetch's read addresses and the vector unit's record registers at the north edge,
arrive about 50 ps after the mean at SS. The rectangle's tree therefore has 57.6 ps of register skew against the L's
31.6 ps, though its port registers lie within 9.3 ps of the insertion delay.

4 Sign-off
==========

The sign-off of ``saltarello_dnr_rect`` passed 28 checks and failed only ``record``, because ``runs/signoff.csv`` had
no row for the new configuration yet.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=27998 ... power_mw=89.307 period_ns=0.8 setup_slack_ns=0.005316 hold_slack_ns=0.014759
   SIGNOFF FAIL saltarello_dnr_rect (not signed off): 28 passed; failed: record

Every own check of ``make OUTLINE=rect layout-checks`` passed: utilization 60.1% at the floorplan, SLVT 0.7%, slices
0.000 um, spares (65 islands, farthest row position 13.0 um), clock report (port registers within 9.3 ps of the
236.0 ps insertion delay), scan flush of 16 chains, reset4, eq-final EQUIVALENT and top-hold (10.99 ps left to the
SoC). ``make OUTLINE=rect views`` wrote the views of the 1.25 GHz grade and passed its LEF and arc checks.

The figures are listed below with those of the L (run R24) beside them.

=================================================  ====================  ====================
Figure                                             L, R24                Rectangle, R25
=================================================  ====================  ====================
Power at 800 ps, TT (mW)                           89.26                 89.31
Setup / hold slack (ps)                            +9.6 / +14.3          +5.3 / +14.8
Hold left to the SoC (ps)                          15.1                  11.0
Insertion delay / register skew at SS (ps)         260.7 / 31.6          236.0 / 57.6
Static IR drop VDD, VSS                            1.65%, 1.55%          2.14%, 2.16%
Hold / repair buffers                              7,010 / 2,346         5,431 / 2,382
=================================================  ====================  ====================

5 Decision
==========

The rectangle met every target on its first floorplan, so that floorplan is kept for release 3.0 and no RTL patch of
the derivative was needed. The hold left to the SoC is the thinnest margin: with the timing model the SoC register is
clocked midway between the earliest and latest block registers, and the late registers at the north edge put that
midpoint about 21 ps after the mean, so the output side's window at FF shrinks to 10.99 ps, against 26.4 ps with the
netlist and parasitics. The tree was not changed for it, because the limit holds and any change of the shared tree
settings would have to leave the L's layout as it is.

6 Not checked
=============

The IR drop was taken from sign-off on this first layout rather than from a grid-only run on the floorplan, since the
early sign-off does not run the drop analysis. The macros have typical views only, so the timing, power and IR
figures that touch them are estimates. The sign-off DRC deck ran on a sample of the die's windows.
