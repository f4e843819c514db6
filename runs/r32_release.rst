.. ============================================================
.. r32_release.rst
.. Release 3.2: reset checks, shift timing, ready budget
.. ============================================================

=====================================================
R32 Release 3.2, both outlines
=====================================================

1 Run
=====

Release 3.2 was built from a fresh clone of commit 07c83fa with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` (61 minutes on 8 threads, both layouts side by side on 4 threads each). It holds the changes
of run R31 and the ECO stage's buffer for memory inputs over 200 ps. The last lines of the three sign-off runs and of
the DEF comparison are below.

.. code-block:: text

   OPEN  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12) [open: tool: the design check allows twelve bench runs, ...]
   figures: ... cell_area_um2=8161.8 ... power_mw=89.069 period_ns=0.8 setup_slack_ns=0.005714 hold_slack_ns=0.009759
   SIGNOFF OPEN saltarello_dnr_1250 (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8161.8 ... power_mw=79.824 period_ns=0.889 setup_slack_ns=0.051918 hold_slack_ns=0.009759
   SIGNOFF OPEN saltarello_dnr (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7925.1 ... power_mw=88.486 period_ns=0.8 setup_slack_ns=0.007126 hold_slack_ns=0.009523
   SIGNOFF OPEN saltarello_dnr_rect (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   def-compare: build/flow/final.def equals the recorded final DEF of the L (6894a5b4cb1f...)
   def-compare: build/flow_rect/final.def equals the recorded final DEF of the rectangle (a189a824776b...)

No configuration is signed off. Every check passed but the design check's count of bench runs, which stays open as a
``tool:`` row (run R31, section 3), so each run ends SIGNOFF OPEN. The goals passed in each configuration, among them
the workload power at most that of release 3.0 and, at 800 ps, setup of at least 5 ps. With ``--record`` the figures
went to ``runs/signoff.csv`` and were not compared. The lock check was not applicable in the clone; ``signoff lock`` in
the working tree passed on every locked file. Every own check of both outlines passed, among them ``make
shift-timing`` and the hold split. The L's final DEF is that of run R31.

The views, ``make lef-compare`` and ``make top-hold`` with the FF models were run on the local build of the same
commit, whose final DEFs equal the records above. ``make views-power`` was run in the clone. The release run of the
sign-off command (``--release``) ran on the three configurations after the record run (section 5).

2 Against release 3.1
=====================

The figures of both outlines are listed below against run R30. Sign-off figures are from the reports of each
configuration, the hold-repair cells from ``make buffer-counts``, the memory inputs from ``make hold-split``, the
clock figures from ``make clock-report`` and the hold left to the SoC from ``make top-hold`` with the FF model.

=============================================  =====================  =====================  =====================  =====================
Figure                                         L, R30                 L, R32                 Rectangle, R30         Rectangle, R32
=============================================  =====================  =====================  =====================  =====================
Synthesized cells                              44,696                 43,733                 44,696                 43,733
Placed cells                                   54,345                 55,626                 53,565                 52,986
Cell area (um2)                                8,068.4                8,161.8                7,950.4                7,925.1
Utilization at the floorplan                   54.2%                  53.9%                  60.1%                  59.9%
Repair buffers / rebuilt logic                 2,443 / 1,579          4,630 / 1,322          2,527 / 604            3,066 / 926
Hold-repair cells                              4,911                  5,046                  4,536                  4,337
  tree / route / ECO stage                     4,203 / 708 / 0        3,917 / 1,129 / 0      3,677 / 859 / 0        3,358 / 978 / 1
Area of the hold-repair cells (um2)            346.5                  355.4                  316.5                  299.6
Power at 800 ps, TT (mW)                       88.789                 89.069                 88.359                 88.486
  clock / sequential / combinational           4.22 / 8.83 / 11.52    4.13 / 8.79 / 11.93    3.95 / 8.80 / 11.37    4.02 / 8.78 / 11.44
Power at 889 ps, TT (mW)                       79.572                 79.824                 ``-``                  ``-``
Setup, SS, func at 800 ps (ps)                 +8.1                   +5.7                   +9.2                   +7.1
Setup, SS, func at 889 ps (ps)                 +63.8                  +51.9                  ``-``                  ``-``
Setup, SS, shift (ps)                          +1,619.8               +1,607.9               +1,623.1               +1,626.4
Hold, FF / TT / SS, func (ps)                  +10.8 / +19.0 / +29.9  +9.8 / +21.3 / +34.4   +12.9 / +18.5 / +22.9  +9.5 / +21.8 / +30.5
Hold, FF, shift (ps)                           +10.8                  +9.8                   +12.9                  +9.5
Hold left to the SoC at ``clk`` (ps)           12.73                  10.61                  12.57                  10.93
Worst memory input transition, SS (ps)         176.0                  183.8                  190.4                  195.0
Insertion delay, SS (ps)                       261.8                  267.0                  267.3                  259.7
Register skew, SS (ps)                         32.3                   36.8                   30.3                   42.8
Port registers from the insertion delay (ps)   19.1                   9.3                    11.7                   11.3
Clock slew at the registers, TT (ps)           28.7                   29.7                   33.5                   31.8
Static IR drop, VDD / VSS, 800 ps              1.64% / 1.54%          1.64% / 1.86%          2.13% / 2.21%          2.13% / 2.11%
Router faults / DRC faults / stock markers     0 / 0 / 73,566         0 / 0 / 73,785         0 / 0 / 56,178         0 / 0 / 56,027
SLVT cells                                     154                    103                    1,641                  276
Output samples per cycle                       0.3887                 0.3887                 0.3887                 0.3887
=============================================  =====================  =====================  =====================  =====================

The layouts are new because synthesis gave another netlist under the new func constraints (run R31, section 4): the
RTL of releases 3.1 and 3.2 gives the same netlist under the same constraints, so the budget of ``s_axis_tready`` is
the only input that changed. The new netlist has 963 fewer cells, but in the L the repair buffers rose from 2,338
after placement to 4,627 at the tree stage (122 of them for memory inputs), against 2,381 and 2,443 in release 3.1,
so the L has 1,281 more placed cells. The tree stage's setup repair started from 480 endpoints under its margin. Setup at 800 ps fell to +5.7 ps in the
L and +7.1 ps in the rectangle, above the goal of 5 ps, and power rose by 0.28 mW in the L and 0.13 mW in the
rectangle, within the goal of release 3.0's power. The hold left to the SoC is at least 10.61 ps. In the rectangle it
is set by the FF timing model's early output window, 10.93 ps against 25.5 ps with the netlist (integration notes,
section 9.4); why the model is 14.5 ps more pessimistic there than with the netlist was not traced.

The worst hold at FF is +9.8 ps in the L and +9.5 ps in the rectangle at sign-off, under the 12 ps margin of the ECO
stage's repair. The router's own extraction reads the L's worst hold path 0.8 ps better (10.61 ps, from
``u_blend/g_update[0].read_word[116]`` to ``wd_in[116]`` of ``u_blend0``), and in the rectangle the sign-off path
(``u_dct_col/u_engine/tag3_q[2]`` to ``waddr_in[2]`` of ``u_cube_hi``) reads 13.6 ps to the router, 4.1 ps better.
The L's hold fell from 13.9 to 10.6 ps at the stage that swaps cells to RVT, and the ECO repair, held to endpoints
under its margin, did not raise it. Sign-off requires hold of 0 or more; no limit binds these figures.

3 The three changes at sign-off
===============================

The bench run ``reset_short`` passed in every configuration, with the other twelve runs, in the bench, gate-level and
mutant checks. Coverage was 99.4% of lines and 98.2% of branches, and 93.3% and 85.0% of mutants were caught, as in
release 3.1.

Sign-off timed every register in the shift mode, at SS and FF: ``make shift-timing`` found 8,528 of the L's 8,723
register data pins timed, and the rest are the 158 spare flops and 37 registers with constant data (with release
3.1's shift constraints, 7,909 more were untimed). The shift hold at FF, +9.8 ps in the L and +9.5 ps in the
rectangle, is set by the same paths as the func hold, so no hold fault was uncovered by the shift mode.

The rectangle has 8,721 register data pins, of which 8,528 are timed, with 156 spare flops and the same 37
registers with constant data. The tree stage placed a second hold cell in front of a largest one at 52 endpoints of
the L and 3 of the rectangle, the first time that this code ran on a layout.

``s_axis_tready`` has +45.8 ps at 800 ps and +89.8 ps at 889 ps at SS in the L against its new budget of 400 and
445 ps outside the block, from the middle stage of the reset pipeline.

4 Worst paths
=============

The worst path of each group at sign-off is listed below.

======================  ============================================  ==============================================  ==========
Group                   Start point                                   End point                                       Slack (ps)
======================  ============================================  ==============================================  ==========
L, setup, func, 800     ``u_vectors/record_index[4]``                 ``u_in_port/head_data[69]``                     5.7
L, setup, func, 889     ``m_axis_tready``                             ``u_drain/reserved[1]``                         51.9
L, hold, func           ``u_blend/g_update[0].read_word[116]``        ``wd_in[116]`` of ``u_blend/u_blend0``          9.8
Rectangle, setup, func  ``u_blend/g_update[1].read_word[96]``         ``wd_in[117]`` of ``u_blend/u_blend1``          7.1
Rectangle, hold, func   ``u_dct_col/u_engine/tag3_q[2]``              ``waddr_in[2]`` of ``u_cube/u_cube_hi``         9.5
======================  ============================================  ==============================================  ==========

5 Release run
=============

The release run of the sign-off command (``signoff run --release``, each in a folder of its own) on the same layouts
passed every check of each configuration but the design check, whose open item fails at a release, and its record
check compared the figures just recorded. The last lines of each run are below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL saltarello_dnr_1250 (not signed off): 27 passed; failed: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL saltarello_dnr (not signed off): 27 passed; failed: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL saltarello_dnr_rect (not signed off): 27 passed; failed: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults

6 Not checked
=============

The memory macros have typical views only, so every figure that touches them is an estimate. The sign-off DRC deck ran
on sampled windows. Whether sign-off's electrical check applies the memories' 227 ps input limit was not settled;
the flow's own timer measures those pins, and its check caught the rectangle's 251 ps net in run R31. The reset sweep
does not show that the window check of the inverse engine's two assertions is needed.
