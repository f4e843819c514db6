.. ============================================================
.. r01_trial_netlist.rst
.. First synthesis and placement at full size
.. ============================================================

================================
R01 Trial netlist and placement
================================

1 Run
=====

The whole RTL at ``LANES = 8`` was synthesized and placed in the L outline with scan flops swapped in after the
floorplan and the 16 chains stitched by location after the first global placement. Timing was read at the slow corner
after placement with ideal clocks, 5% OCV, 25 ps of setup uncertainty and 10% on the typical-only macros.

2 Figures
=========

The figures of the run are listed below.

=====================================  ===================
Figure                                 Value
=====================================  ===================
Cells after synthesis                  45,139
Registers                              7,922
Clock gates                            173
Standard-cell area after synthesis     6,359 um2
Macro area                             9,691 um2
Placed cells                           51,460
Placed WNS at SS, ideal clock          +13.4 ps
Placed TNS                             0
Bounding box                           237.2 x 160.1 um, ratio 1.48
Notch                                  94.8 x 71.8 um
Lower arm                              88.3 um
L area                                 31,163 um2
Planned utilization                    53.9%
=====================================  ===================

The worst placed path runs inside the column engine, from a first-stage register through the odd-part pair sums into
a second-stage register (``u_dct_col/u_engine/stage1_q`` to ``stage2_q``).

3 Decision on LANES
===================

At ``LANES = 8`` the block places at 51,460 cells, within 3% of the 50,000 planned, so ``LANES`` stays at 8. A width of
4 halves the engines but gives 0.21 output samples per cycle, below the 0.335 that one stream needs, so it would fail
the throughput goal whatever its cell count.

4 Not checked
=============

No clock tree, routing or hold repair was run, so hold and the figures after the tree are open.
