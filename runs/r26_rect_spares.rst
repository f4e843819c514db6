.. ============================================================
.. r26_rect_spares.rst
.. Spare islands of the rectangle at a finer pitch
.. ============================================================

================================================
R26 Spare islands of the rectangle, finer pitch
================================================

1 Cause
=======

The spare stage of R25 laid its 17 um grid over the rectangle and placed 65 islands, 116 um2. The stage reported
1.54% of the 7,494 um2 of standard cells at that point, but the routed layout had 8,050 um2, so the islands came to
1.44%, under the 1.5% to 2% of the rule of release 1.1 (specification, section 9.4), whose derivation already asks for
at least 66 islands. The L's grid leaves its lower arm and left arm open, while in the rectangle the window row, the
blend pair and the vector memory with their margins take more of the grid points.

2 Fix
=====

The grid's pitch is now a setting of each outline (``spare_pitch`` in ``flow/l/placement.tcl`` and
``flow/rect/placement.tcl``), 17 um for the L as before and 16 um for the rectangle. The spare stage alone was run at
16, 15.5 and 15 um on the placement of R25 to choose it.

=============  =======  ========  ================================  ================================
Pitch (um)     Islands  Area      Share at the spare stage          Farthest row position (um)
=============  =======  ========  ================================  ================================
17 (R25)       65       115.6     1.54%                             12.9
16             78       138.7     1.85%                             14.2
15.5           73       129.8     1.73%                             12.2
15             90       160.1     2.12%                             11.9
=============  =======  ========  ================================  ================================

At 16 um the 78 islands are 1.71% of the routed cell area of this run, within the rule with room on both sides. The
L was built again with the changed scripts and gave the final DEF of release 2.1 byte for byte (``make def-compare``).

3 Layout and sign-off
=====================

The rectangle was built from placement on 6 threads and signed off in its own folder, with its views and own checks.
The islands moved the cells around them, and the tree builder made a different tree: 15 trunk and 66 leaf nets
against R25's 37 and 161, with the registers' mean arrival at 292.1 ps at the tree stage against 257.2 ps. It missed
setup by 25.5 ps at the tree stage, which the SLVT swap took back with 1,655 cells, and its registers arrive within
27.9 ps of each other at SS against 57.6 ps in R25. The figures are listed below.

=================================================  ====================  ====================
Figure                                             R25, 65 islands       R26, 78 islands
=================================================  ====================  ====================
Power at 800 ps, TT (mW)                           89.31                 88.75
  clock network                                    4.52                  3.94
Setup / hold slack (ps)                            +5.3 / +14.8          +9.5 / +14.3
Hold left to the SoC (ps)                          10.99, output side    14.59, internal
  early window with the FF model (ps)              10.99                 26.55
Insertion delay / register skew at SS (ps)         236.0 / 57.6          266.8 / 27.9
Port registers from the insertion delay (ps)       9.3                   8.5
Clock slew at the registers, TT (ps)               31.4                  32.5
Static IR drop VDD, VSS                            2.14%, 2.16%          2.14%, 2.31%
Hold / repair buffers                              5,431 / 2,382         6,174 / 2,404
SLVT / RVT share                                   0.7% / 71.1%          3.0% / 72.8%
Placed cells / cell area (um2)                     54,378 / 8,049.7      55,080 / 8,102.3
=================================================  ====================  ====================

.. code-block:: text

   figures: ... cell_area_um2=8102.3 ... power_mw=88.755 period_ns=0.8 setup_slack_ns=0.009484 hold_slack_ns=0.014349
   SIGNOFF FAIL saltarello_dnr_rect (not signed off): 28 passed; failed: record
   top_hold: summary left to the SoC at its clock pin 14.59 ps, limited by internal hold, func, ...

The sign-off failed only its record row, as in R25. Every own check passed (utilization 60.1% at the floorplan,
SLVT 3.0%, slices 0.000 um, spares with every row position within 14.2 um, clock report, scan flush, reset4,
eq-final EQUIVALENT, top-hold), and the views passed their LEF and arc checks.

4 Decision
==========

The finer grid is kept. The tree's change was not sought: the tree builder's clusters follow the placement, and a
small move of cells gave a different tree. Both trees meet every limit, and this one leaves more hold to the SoC, so
the rectangle of release 3.0 is this layout. That the tree can change this much with a small change of placement is a
weakness of the flow, which the run records of later changes must watch.

5 Not checked
=============

No run tried to steer the tree back to R25's lower insertion delay. The macros have typical views only, so the timing,
power and IR figures that touch them are estimates.
