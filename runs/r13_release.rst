.. ============================================================
.. r13_release.rst
.. Release run of release 1.1
.. ============================================================

==============================
R13 Release run, release 1.1
==============================

1 Run
=====

A first attempt on commit 2d43237 ended with SIGNOFF PASS, but ``make signoff`` failed in the project's own clock
report, which took the 158 spare flops, whose clock pins are tied, for registers that no clock reaches.

.. code-block:: text

   clock: spare_00_flop_a/CLK is reached by no clock
   make: *** [scripts/checks.mk:143: clock-report] Error 1

The report now counts spare flops with tied clock pins apart (commit fa6d69b), and every other layout check of the
attempt passed on the same layout when run by hand. The release run was then made again on the next commit. Its first
start, on commit f4fca31, was cut off by a stop of the machine during the release run of the sign-off command; the run
below started again from a fresh clone.

A fresh clone of commit f4fca31 was made in the project's work area with an empty build folder and built by
``make signoff``, then ``make views``, ``make views-power`` and ``make top-hold``, with 8 cores for the flow and 4 for
the sign-off. ``make signoff`` took 53 minutes and ``make views`` 9. The flow reached GDS with a setup WNS
of +0.9 ps and a hold WNS of +15.5 ps on its own extraction, and the router's check of the final layout found no
violation. In the same clone the sign-off command then ran once with ``--release``. The sign-off figures of
``runs/signoff.csv`` had been recorded before, from a clone of commit 7b5dfd1 whose layout is the same (run R12).

A second fresh clone of the same commit was built by ``make finish`` beside the sign-off of the first. Its
``final.def`` equals that of the release run byte for byte (SHA-256 adf20d46...14031), so the release layout, which the
next release's change in metal only starts from, can be rebuilt from the tag.

2 Sign-off
==========

The sign-off log of the run ends as below (check lines shortened; every other check passed as well).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  gatesim      22 of 22 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 2199 s
   PASS  mutants      2 of 2 items passed, 2352 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its slack items give +8.3 ps of setup at SS (``u_idct/u_engine/stage1_q[7][0]`` to
``u_idct/u_tr/g_row[4].g_col[3].cell_q[1]``), +14.4 ps of hold at FF (``s_axis_tdata[110]`` into
``u_in_port/head_data[110]``) and +1,564.9 ps of setup in the shift mode at SS. Its port skew is 11.4 ps at FF, 11.1 ps
at TT and 9.8 ps at SS, the clock slew 26.8 ps, and the static drop 1.47% on VDD and 1.75% on VSS. The mutant check
caught 27 of 30 in all modules (90%, bar 85%) and 16 of 20 in control logic (80%, bar 70%). Its seven survivors are
the six of ``tb/README.rst`` and mutant 91, a transpose write enable stuck at 1, which the mutant run of that file had
set aside and which this run counted. ``tb/README.rst`` gives the reading of each at the ports.

The release run of the command (``--release``) on the same build ended as below.

.. code-block:: text

   signoff 1.6d: saltarello_dnr (block, asap7); logs in build/signoff_release
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with nothing open. Its figures line equals that of the whole sign-off above
and every check passed as there. The mutant check differed: in this run it set mutant 91 aside by its rule and caught
17 of 20 in control logic (85%), so two runs of the same build differ in how the rule treats that one mutant.

3 Worst paths
=============

The five worst paths of each path group at SS (setup) and FF (hold) in both modes are listed below, from the timing
reports of the whole sign-off run (``scripts/worst_paths.py``). The block has one path group, ``clk``.
The budgets of the ports are counted from the mean clock arrival at the registers (integration notes, section 4.1),
so an input path starts at the clock pin of a register near that mean, which the timer shows as its launch clock.

Setup at SS, func mode, path group clk
--------------------------------------

====  =============================================  ======================================================  ==========
Rank  Start point                                    End point                                               Slack (ps)
====  =============================================  ======================================================  ==========
   1  ``u_idct/u_engine/stage1_q[7][0]$_DFF_P_/QN``  ``u_idct/u_tr/g_row[4].g_col[3].cell_q[1]$_DFF_P_/D``          8.3
   2  ``s_axis_tvalid``                              ``u_in_port/head_data[30]$_DFFE_PP_/D``                        8.9
   3  ``u_idct/u_engine/stage1_q[7][0]$_DFF_P_/QN``  ``u_idct/u_tr/g_row[3].g_col[0].cell_q[1]$_DFF_P_/D``          9.0
   4  ``u_idct/u_engine/stage1_q[7][0]$_DFF_P_/QN``  ``u_idct/u_tr/g_row[3].g_col[6].cell_q[1]$_DFF_P_/D``          9.9
   5  ``u_idct/u_engine/stage1_q[7][0]$_DFF_P_/QN``  ``u_idct/u_tr/g_row[3].g_col[6].cell_q[14]$_DFF_P_/D``        10.0
====  =============================================  ======================================================  ==========

Worst path: 25 cells after the startpoint, data path 810.5 ps, launch clock 239.2 ps, capture clock 200.8 ps.

::

                       0.0259    0.0016    0.2392 ^ u_idct/u_engine/stage1_q[7][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    1.1707    0.0280    0.0654    0.3047 ^ u_idct/u_engine/stage1_q[7][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
        2    1.9361    0.0260    0.0401    0.6262 v remap3875/Y (AO32x1_ASAP7_75t_L)
   ...
        3    2.8935    0.0219    0.0371    0.7241 v _057621_/Y (MAJx2_ASAP7_75t_L)
   ...
        5    4.8596    0.0354    0.0564    0.9853 v _057737_/Y (AO221x2_ASAP7_75t_L)
   ...
                       0.0152    0.0000    1.0497 v u_idct/u_tr/g_row[4].g_col[3].cell_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0497   data arrival time
   ...
                       0.0182    0.0020    1.0898 ^ u_idct/u_tr/g_row[4].g_col[3].cell_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0250    1.0648   clock uncertainty
                                 0.0118    1.0766   clock reconvergence pessimism
                                -0.0186    1.0580   library setup time

Setup at SS, shift mode, path group clk
---------------------------------------

====  =================  ========================================  ==========
Rank  Start point        End point                                 Slack (ps)
====  =================  ========================================  ==========
   1  ``s_axis_tvalid``  ``u_in_port/head_data[30]$_DFFE_PP_/D``       1564.9
   2  ``s_axis_tvalid``  ``u_in_port/head_data[114]$_DFFE_PP_/D``      1574.1
   3  ``s_axis_tvalid``  ``u_in_port/head_data[90]$_DFFE_PP_/D``       1593.5
   4  ``s_axis_tvalid``  ``u_in_port/head_data[66]$_DFFE_PP_/D``       1593.9
   5  ``s_axis_tvalid``  ``u_in_port/head_data[27]$_DFFE_PP_/D``       1597.0
====  =================  ========================================  ==========

Worst path: 10 cells after the startpoint, data path 2357.3 ps, launch clock 235.0 ps, capture clock 199.7 ps.

::

                       0.0281    0.0022    0.2350 ^ u_fetch/g_aligner[0].rows[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 2.0000    2.2350 ^ input external delay
        1    3.0486    0.0178    0.0057    2.2407 ^ s_axis_tvalid (in)
   ...
        8   18.8377    0.0724    0.0486    2.3852 v rebuffer3062/Y (INVx3_ASAP7_75t_L)
       14   10.8376    0.0801    0.0596    2.4448 ^ rebuffer3060/Y (INVx2_ASAP7_75t_L)
   ...
        1    0.5852    0.0183    0.0459    2.5207 v _065967_/Y (AO331x1_ASAP7_75t_L)
   ...
                       0.0106    0.0001    2.5923 v u_in_port/head_data[30]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                                           2.5923   data arrival time
   ...
                       0.0253    0.0019    4.1997 ^ u_in_port/head_data[30]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                                -0.0250    4.1747   clock uncertainty
                                 0.0000    4.1747   clock reconvergence pessimism
                                -0.0175    4.1572   library setup time

Hold at FF, func mode, path group clk
-------------------------------------

====  ================================================  ================================================  ==========
Rank  Start point                                       End point                                         Slack (ps)
====  ================================================  ================================================  ==========
   1  ``s_axis_tdata[110]``                             ``u_in_port/head_data[110]$_DFFE_PP_/D``                14.4
   2  ``u_drain/next_slot$_SDFFE_PP0P_/QN``             ``u_blend/row_placement[1]$_DFF_P_/SI``                 14.5
   3  ``s_axis_tdata[116]``                             ``u_in_port/head_data[116]$_DFFE_PP_/D``                15.3
   4  ``u_vectors/record_index[1]$_SDFFE_PP0P_/QN``     ``u_temporal/pending_token[1][16]$_DFFE_PP_/SI``        15.4
   5  ``u_temporal/threshold_high[0][4]$_DFFE_PP_/QN``  ``u_temporal/threshold_high[0][6]$_DFFE_PP_/SI``        15.6
====  ================================================  ================================================  ==========

Worst path: 3 cells after the startpoint, data path 58.3 ps, launch clock 124.3 ps, capture clock 152.8 ps.

::

                       0.0113    0.0007    0.1243 ^ u_drain/division2[1][22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1243 v input external delay
        1    8.5768    0.0176    0.0091    0.1335 v s_axis_tdata[110] (in)
        1    0.5144    0.0053    0.0167    0.1501 v hold79992/Y (BUFx2_ASAP7_75t_R)
        2    1.7615    0.0080    0.0132    0.1633 v input15/Y (BUFx2_ASAP7_75t_R)
        1    0.5734    0.0060    0.0192    0.1825 v _066207_/Y (AO331x1_ASAP7_75t_R)
                       0.0060    0.0000    0.1826 v u_in_port/head_data[110]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.1826   data arrival time
   ...
                       0.0195    0.0028    0.1528 ^ u_in_port/head_data[110]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1608   clock uncertainty
                                 0.0000    0.1608   clock reconvergence pessimism
                                 0.0074    0.1682   library hold time

Hold at FF, shift mode, path group clk
--------------------------------------

====  ================================================  ================================================  ==========
Rank  Start point                                       End point                                         Slack (ps)
====  ================================================  ================================================  ==========
   1  ``s_axis_tdata[110]``                             ``u_in_port/head_data[110]$_DFFE_PP_/D``                14.4
   2  ``u_drain/next_slot$_SDFFE_PP0P_/QN``             ``u_blend/row_placement[1]$_DFF_P_/SI``                 14.5
   3  ``s_axis_tdata[116]``                             ``u_in_port/head_data[116]$_DFFE_PP_/D``                15.3
   4  ``u_vectors/record_index[1]$_SDFFE_PP0P_/QN``     ``u_temporal/pending_token[1][16]$_DFFE_PP_/SI``        15.4
   5  ``u_temporal/threshold_high[0][4]$_DFFE_PP_/QN``  ``u_temporal/threshold_high[0][6]$_DFFE_PP_/SI``        15.6
====  ================================================  ================================================  ==========

The worst path of this group is the same path as that of the func mode, with the same timing.

The worst setup path of release 1.0 (+14.0 ps at sign-off) and of this release (+8.3 ps) both start at bit 0 of
``u_idct/u_engine/stage1_q[7]`` and end in the inverse transform's transpose array. They are limited by the logic
depth of the inverse engine's second stage, not by wires or a single slow cell. In one cycle the stage forms the
four-operand 25-bit sum of each output with its rounding constant (a carry-save tree of MAJ and full-adder cells),
shifts it, clips it to 12 or 16 bits by two compares on the shifted value, selects the bypass, and drives each bit
of the output lane into eight transpose cells through their write-direction multiplexer. On the R13 path this is 25
cells and 810.5 ps of data path, none slower than 57 ps. The clock tree adds 38 ps from the later launch branch,
of which 12 ps comes back as common-path pessimism, and the 25 ps of setup uncertainty and the 5% derate on data and
clock take most of the rest of the period. Only a change of the stage (the clip moved into the transpose write, or
a second register stage) would lift the path by tens of picoseconds, and the RTL is frozen. The same path read
+9.5 ps on the flow's own extraction of a rebuild of release 1.0.

4 Own checks and views
======================

The own checks of ``make signoff`` on the final layout passed; their summary lines are below.

.. code-block:: text

   utilization: final       55928 cells     8008.7 um2   9 macros    9690.9 um2   L    31083.1 um2    56.9%
   slvt: PASS, SLVT share 0.0% of 55928 cells, limit 32%
   slices: 3108 registers, largest distance 0.000 um, limit 1.0 um
   spares: 79 islands, 1106 cells, 2133 inputs tied
   spares: farthest row position (141.9, 101.5) is 16.7 um from an island
   spares: farthest spare flop 30.5 um from a register on the clock tree
   clock: port registers within 9.8 ps of the insertion delay 218.1 ps, limit 30 ps, worst u_in_port/head_data[55]$_DFFE_PP_/CLK
   clock: done, 7922 registers, insertion delay 218.1 ps, skew 17.1 ps
   SCAN PASS: 16 chains flushed over 624 cycles at 4.0 ns
   RESET4 PASS: no control output unknown from cycle 4 after reset to the end
   [eqcheck] Verdict: EQUIVALENT (exit 0)

The checks on their broken inputs failed as they must, among them the clock report on a port register moved to the
clock root and ``scripts/top_hold.py`` on ``tests/cases/top_hold/unsorted.sdc``. ``make views`` passed with the
lines below, and its timing and latency figures are those of the integration notes, sections 4.2 and 4.3.

.. code-block:: text

   lef: PASS, build/views/saltarello_dnr.lef
   lef: PASS, build/views/saltarello_dnr_overlap.lef
   timing: SS func setup   all     wns      0.90 tns       0.00 violating 0
   timing: FF func hold    all     wns     15.49 tns       0.00 violating 0
   gates: SS shift test enable of 173 clock gates set to 0, untimed register D pins 8080 total, 6484 before, 191 after
   arcs: PASS, 488 arcs, 441 within 3.0 ps, 47 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: PASS, 488 arcs, 432 within 3.0 ps, 56 pessimistic by their shared inputs and 0 more pessimistic in the model

The FF model gives a clock-to-output of 223.7 ps at ``m_axis_tvalid`` (first entry of its rise table) against 392.1 ps
in the SS model, so each model carries its own corner's delays. ``make top-hold`` ended with the summary lines below
(shortened), whose figures section 4.3 of the integration notes gives.

.. code-block:: text

   top_hold: summary func internal block 15.48 top 15.48 delta 0.00 to 0.00
   top_hold: summary func interface netlist late 52.92 at pin slew 82.64, early 23.23 at pin slew 82.64
   top_hold: summary func interface model late 53.78 at pin slew 81.39, early 22.33 at pin slew 81.39
   top_hold: summary shift internal block 15.48 top 15.48 delta 0.00 to 0.00
   top_hold: summary left to the SoC at its clock pin 15.48 ps, limited by internal hold, func

5 Figures
=========

The figures of the release are listed below against release 1.0, from the sign-off report unless marked.

=====================================  ======================  ======================  ==========================
Figure                                 R11, release 1.0        R13, release 1.1        Limit
=====================================  ======================  ======================  ==========================
Setup slack, func, SS                  +14.0 ps                +8.3 ps                 0 or more
Hold slack, func, FF                   +8.1 ps                 +14.4 ps                0 or more
Setup slack, shift, SS                 +1,612 ps               +1,565 ps               0 or more
Insertion delay, skew at SS (own)      230.2 ps, 18.6 ps       218.1 ps, 17.1 ps       none
Port registers against the mean, FF    12.9 ps                 11.4 ps                 30 ps
Clock slew                             23.2 ps                 26.8 ps                 60 ps
Static IR drop, VDD and VSS            1.49%, 1.53%            1.47%, 1.75%            3% per rail
Router violations at finish            1                       0                       0
DRC rules failed                       0                       0                       0
Cells after synthesis, placed          44,428, 51,972          44,428, 55,928          about 50,000 placed
Spare cells                            none                    1,106 in 79 islands     1.5% to 2% of cell area
Cell area                              7,688 um2               8,009 um2               none
Utilization over the L, final (own)    55.9%                   56.9%                   none
Wire length                            369,579 um              376,940 um              none
Power, workload at TT                  81.5 mW, an estimate    81.1 mW, an estimate    none
Lines and branches covered             99.4%, 98.8%            99.4%, 98.8%            90%
Mutants caught, all and control        90.0%, 85.0%            90.0%, 80.0%            85% and 70%
Gate-level runs                        22 of 22                22 of 22                every run passes
Output samples per cycle               0.389                   0.389                   at least 0.335
=====================================  ======================  ======================  ==========================

The spare cells and the raised hold margins cost 3,956 placed cells and 321 um2 of cell area against release 1.0, of
which 1,106 cells and 141 um2 are the spare cells. Setup at SS fell by 5.7 ps on logic that the change did not alter
(section 3), and hold at FF rose by 6.3 ps.

6 Not checked
=============

The memory macros have typical views only, so every figure that touches them is an estimate. The mutants that survive
are explained in ``tb/README.rst``. The sign-off rtl check rests on random cycles for 1,968 compare points, which
``make eq-final`` proves in full. The timing models keep the timer's view of gates whose inputs share one net (run
R10). The timing views were checked at SS and FF only, and the TT model is written but not compared. The DRC deck ran
on 82 of the die's 408 windows, as sign-off draws them, and 74,071 markers in 15 rules that stock blocks break too
were not judged by it. The macros are black boxes to DRC and LVS. In the hold timing at a SoC top the timer finds no
hold path from ``s_axis_tdata[127:120]``: the interface ignores those bits, they have no load in the routed netlist
and the timing models give them no arc (read from ``final.v`` and the FF model of this run). The SoC side of that
timing is modelled (ideal clock latency, registers at the pins), not taken from a SoC layout.
