.. ============================================================
.. r16_trial_800.rst
.. Placed trial of the release 1.2 RTL at 800 ps
.. ============================================================

=======================================
R16 Placed trial at 800 ps, RTL of 1.2
=======================================

1 Run
=====

The RTL of release 1.2, folded into the sources at commit 9d13c25, was synthesized, floorplanned and placed with the
flow of commit 94df7ea at the period of the 1.25 GHz grade: 800 ps, 400 ps input and 320 ps output delay, 25 ps of
setup uncertainty, 5% OCV on cells and nets and the macro derates. Scan flops are swapped in and stitched, and the
clock gates are those of the RTL. The placed design was timed at SS with placement parasitics and ideal clocks,
and ``make failing-paths`` listed the worst path of every failing endpoint, grouped by end register. Synthesis, the
floorplan and placement took about three minutes on 8 threads.

.. code-block:: text

   FLOW-040 44600 cells, 7922 of them registers, area 15812.8; the clock of 800 ps is missed by 77 ps
   placed: cells 52497, WNS -73.6 ps, TNS -55128.0 ps
   failing_groups: 1824 endpoints in 28 groups

Release 1.2 has 44,428 cells after synthesis at 889 ps, so synthesis at 800 ps adds 172 cells by itself.

2 Failing groups
================

Every failing group is listed below with its endpoints, its worst slack, the data arrival of that path, the cells on
it, the start registers and the cause read from the path. Arrival counts from the clock edge and includes clock to
QN. Every stage of the RTL must arrive by about 745 ps with ideal clocks, and by about 700 ps to keep margin for the
clock tree and the OCV of its branches.

=====  ======  =======  =====  ===================================  ============================  ===========================
Ends   Slack   Arrival  Cells  End group                            Start group                   Cause
=====  ======  =======  =====  ===================================  ============================  ===========================
49     -73.6   815.5    26     ``u_idct/u_engine/stage1_tail_q``    ``u_temporal/tcol_valid``     one valid bit selects and
                                                                                                  enables the whole stage
34     -72.0   810.5    25     ``u_temporal/sum_c``                 ``u_temporal/chain``          accumulation of the chain
13     -68.1   802.6    21     ``u_dct_col/cube_wr_data_q``         column ``stage2_tail_q``      round and shift with the
                                                                                                  last pair sum
80     -63.4   809.2    27     ``u_dct_col/u_engine/stage2_q``      column ``stage1_q``           constant multiplies and
                                                                                                  pair sums in one cycle
939    -61.2   813.5    26     ``u_idct/u_tr`` cells                inverse ``stage1_q``          four-operand sum, clip and
                                                                                                  transpose write fan-out
24     -58.3   792.1    14     ``u_blend/g_update.updated``         blend memories ``rd_out``     read-modify-write add after
                                                                                                  the derated read
24     -57.4   804.0    24     ``u_drain/division3``                ``u_drain/division2``         divider step
32     -57.1   792.7    25     ``u_temporal/w2_a``                  ``u_temporal/chain``          temporal butterfly
28     -56.0   801.6    21     row ``stage2_tail_q``                row ``stage1_q``              as the column engine
8      -55.4   802.2    21     ``u_temporal/o1_a``                  ``u_temporal/chain``          temporal butterfly
81     -53.1   798.9    22     ``u_idct/u_engine/stage1_q``         ``u_temporal/tcol_valid``     as the first row
34     -52.7   799.7    23     ``u_temporal/carry_c``               ``u_temporal/chain``          accumulation of the chain
38     -52.5   798.8    24     row ``stage2_q``                     row ``stage1_q``              as the column engine
21     -52.4   786.9    25     ``u_temporal/w0_a``                  ``u_temporal/chain``          temporal butterfly
7      -52.2   804.0    23     ``u_temporal/o0_a``                  ``u_temporal/chain``          temporal butterfly
80     -51.9   790.1    23     ``u_row_tr`` cells                   row ``stage2_q``              round and shift into the
                                                                                                  transpose write
38     -51.4   797.4    22     column ``stage2_tail_q``             column ``stage1_q``           as ``stage2_q``
69     -49.4   762.6    26     ``u_idct/irow_data_q``               inverse ``stage1_q``          as the transpose cells
34     -49.2   787.7    24     ``u_temporal/threshold_low``         ``u_temporal/head_pointer``   threshold product from the
                                                                                                  pending token
24     -42.5   778.1    25     ``u_drain/division4``                ``u_drain/division3``         divider step
18     -41.6   786.7    22     ``u_drain/numerator``                ``u_drain/feed_phase``        numerator select and sum
24     -38.5   776.7    18     column ``stage1_q``                  ``u_dct_col/read_col_q``      wide column select of the
                                                                                                  transpose array
19     -36.5   769.3    22     ``u_blend/product``                  ``u_blend/row_weight``        weight multiply
2      -36.0   767.4    24     ``u_drain/sample5``                  ``u_drain/division4``         last divider step
24     -29.7   773.8    18     ``u_temporal/w_b``                   ``u_temporal/o0_a``           temporal butterfly
19     -27.0   779.0    24     ``u_drain/division2``                ``u_drain/numerator``         divider step
58     -18.1   756.6    20     ``u_temporal`` column values         ``u_temporal/carry_c``        inverse column sum
3      -15.4   761.5    23     ``u_temporal/threshold_high``        ``u_temporal/head_pointer``   as ``threshold_low``
=====  ======  =======  =====  ===================================  ============================  ===========================

The path groups at the ports and macros are listed below, worst path of each.

==========================  ======  =======  =====  ===========================================================
Group                       Slack   Arrival  Cells  Worst path
==========================  ======  =======  =====  ===========================================================
Inputs                      +29.6   714.7    10     ``s_axis_tvalid`` to ``u_in_port/head_data[7]`` through its enable
Outputs                     +107.9  347.1    4      ``u_in_port/spare_free`` to ``s_axis_tready``
Launched by a macro         -58.3   792.1    14     ``u_blend0`` read data to ``u_blend/g_update[0].updated[21]``
Captured by a macro         +104.9  593.6    9      ``u_window/state[0]`` to ``u_win_ref3`` write data
From ``m_axis_tready``      +50.9   683.1    7      to ``u_drain/out_data[56]`` through its enable
==========================  ======  =======  =====  ===========================================================

3 Diagnosis
===========

Three causes stand behind the 28 groups. The spatial engines compute the constant multiplies and their pair sums,
or the four-operand sum, clip and transpose write, in one cycle, which takes 21 to 27 cells. The temporal stage and
the drain's divider do a whole accumulation or division step in one cycle. Two single bits, the temporal stage's
column valid and the input port's valid, select or enable hundreds of registers, so their buffer trees come on top
of the logic. The blend's add after the macro read is the one macro path that fails; the other macro groups pass.

The input group passes with ideal clocks, but its 29.6 ps go to the clock tree, and ``s_axis_tvalid`` still enables
the head and spare registers. ``m_axis_tready`` enables the drain's output buffer, as it must while
``m_axis_tdata`` holds, and passes with 50.9 ps.

4 What follows
==============

The RTL is changed before any flow setting. Each spatial engine gains a stage where its adder tree needs it, with
the new stage registers in bit-slice bands. The temporal stage and the inverse engine are cut at the groups above,
and their fan-out controls registered. The blend's read data is registered before its adds, with the phases and the
bank schedule kept. The divider gains steps, and the input port's valid reaches only its two occupancy flops. The
schedule offsets are derived in the package from the engines' depths.

Not checked in this run: hold, the clock tree, routing, and any corner but SS.
