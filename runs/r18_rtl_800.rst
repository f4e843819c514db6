.. ============================================================
.. r18_rtl_800.rst
.. Release 2.0 RTL placed, routed and signed off at 800 ps
.. ============================================================

==============================================
R18 Release 2.0 RTL at 800 ps, both grades
==============================================

1 Run
=====

The RTL was changed at the groups of run R16 and then run through the whole flow of commit d368469 on 6 threads, and
``make signoff`` signed the layout off against the limits of both speed grades side by side, with the own checks.
The changes, each at a line of R16, are listed below.

===============================  ================================================================  =============
Unit                             Change                                                            Latency
===============================  ================================================================  =============
Forward engines                  Three register stages: butterfly, carry-save sum of every         +1 cycle
                                 partial product, rounding add. The last drives the transpose
                                 array or the cube write, so the cube write register is removed
Column engine                    Register for the column read from the transpose array             +1 cycle
Inverse engine                   Products summed in carry-save form, then the even and odd         +1 cycle
                                 halves registered ahead of the add, shift and clip
Temporal stage                   Pair selects, threshold classes and the block's noise and         none; starts
                                 weights decoded or copied a cycle ahead                           3 cycles
                                                                                                   earlier
Blend                            Read words registered at the memory outputs, adds between that    none
                                 register and the write data; product built over two phases
Drain                            Field register ahead of the numerator, two quotient bits a        +2 cycles
                                 stage (7 stages)
Input port                       ``s_axis_tvalid`` reaches only the two occupancy flops            none
===============================  ================================================================  =============

The package derives the cube write of column 0 of frame 0 (``W = 15``) from the forward depth and the temporal start
(``S = W + 22 = 37``) from the cube window, so a block's rows reach the blend at ``RB = 85``, one cycle before release
1.2. The four-state reset run gives 3,727 cycles from the first input beat of the restart case to its first output
beat, against 3,726 for the RTL of release 1.2. The locked testbench passed after each change and after the merge
(15 of 15 items, 0.3887 samples per cycle).

2 Placement
===========

Synthesis gave 44,846 cells and 16,019.7 um2 with macros, and the floorplan stands at 54.2% over the L. Placement
ended at 0.0 ps, and ``make failing-paths`` listed no failing endpoint. The worst path of each group with ideal clocks
is listed below, against R16.

==========================  ========  ========  =====  =========================================================
Group                       R16       R18       Cells  Worst path in R18
==========================  ========  ========  =====  =========================================================
Register to register        -73.6     0.0       ``-``  none fails
Inputs                      +29.6     +38.1     7      ``m_axis_tready`` to ``u_drain/spare_valid``
From ``s_axis_tvalid``      +29.6     +192.3    3      to ``u_in_port/head_valid``
Outputs                     +107.9    +111.5    6      ``u_dct_row/u_engine/stage1_q[6][0]`` to ``scan_out[0]``
Launched by a macro         -58.3     +24.9     7      ``u_win_ref3`` read data to ``u_fetch/row_data[5]``
Captured by a macro         +104.9    +43.4     18     ``u_blend/covered[2]`` to the ``u_blend0`` write data
==========================  ========  ========  =====  =========================================================

3 Layout and sign-off
=====================

The stages' own summary lines are below. The tree left 9.2 ps, over the swap stage's target of 8 ps, so no cell was
swapped to SLVT.

.. code-block:: text

   cts: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 15.8 ps
   swap: after, setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 15.8 ps, 0 SLVT of 53629 cells (0.0%)
   route: repaired, setup WNS 14.7 ps, TNS 0.0 ps, hold WNS 16.0 ps
   eco: rerouted, setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 15.7 ps, TNS 0.0 ps
   finish: 405917 instances, router violations 0, antenna violations 0

Both configurations passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the 1.25
GHz configuration and the rows of the 1.125 GHz one were those of release 1.2. The figures are below.

.. code-block:: text

   saltarello_dnr_1250: period_ns=0.8 setup_slack_ns=0.025692 hold_slack_ns=0.015402 power_mw=92.339
   saltarello_dnr:      period_ns=0.889 setup_slack_ns=0.081843 hold_slack_ns=0.015402 power_mw=82.767
   both: synth_cells=44837 cell_area_um2=8230.4 bench_samples_per_cycle=0.3887

Every own check passed on the layout: utilization, SLVT share (0%), bit slices (0.000 um), spare cells, the clock
report (port registers within 8.8 ps of the 237.2 ps insertion delay), scan flush and chain trace (16 chains of 535 or
536 flops), the four-state reset and eq-final. The mutant check caught 26 of 30 and 16 of 20, with two new survivors
that no port can show (``tests/README.rst``).

Not checked in this run: the hold left to the SoC, which ``make signoff`` runs from commit cb3c45d on, and the views.
