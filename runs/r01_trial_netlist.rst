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
Cells after synthesis                  44,699
Registers                              7,922
Clock gates                            173
Standard-cell area after synthesis     6,317 um2
Macro area                             9,691 um2
Placed cells                           51,338
Placed WNS at SS, ideal clock          +11.8 ps
Placed TNS                             0
Bounding box                           236.6 x 160.1 um, ratio 1.48
Notch                                  94.6 x 71.8 um
Lower arm                              88.3 um
L area                                 31,083 um2
Planned utilization                    53.9%
=====================================  ===================

The run was made on the RTL of commit 43c8179. The worst placed paths are listed below (``place_timing.rpt``). They
run through the temporal stage's threshold products and the engines' odd-part pair sums, as the timing budget expected.

============================================================  ================================================  =========
Startpoint                                                    Endpoint                                          Slack ps
============================================================  ================================================  =========
``u_temporal/head_pointer``                                   ``u_temporal/threshold_low[0][13]``               11.8
``u_dct_col/u_engine/stage1_q[4][1]``                         ``u_dct_col/u_engine/stage2_q[3][21]``            12.9
``u_dct_row/u_engine/stage1_q[1][2]``                         ``u_dct_row/u_engine/stage2_q[6][16]``            13.3
``u_idct/u_engine/stage1_q[4][1]``                            ``u_idct/u_tr/cell_q[7][0][4]``                   14.9
``u_dct_col/u_engine/stage1_q[1][0]``                         ``u_dct_col/u_engine/stage2_q[6][20]``            15.1
``u_temporal/g_pair[2].column_values[18]``                    ``u_idct/u_engine/stage1_tail_q[2][18]``          16.3
============================================================  ================================================  =========

3 Decision on LANES
===================

At ``LANES = 8`` the block places at 51,338 cells, within 3% of the 50,000 planned, so ``LANES`` stays at 8. A width of
4 halves the engines but gives 0.21 output samples per cycle, below the 0.335 that one stream needs, so it would fail
the throughput goal whatever its cell count.

4 Not checked
=============

No clock tree, routing or hold repair was run, so hold and the figures after the tree are open.
