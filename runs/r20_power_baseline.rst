.. ============================================================
.. r20_power_baseline.rst
.. Power baseline of release 2.0
.. ============================================================

==================================
R20 Power baseline of release 2.0
==================================

1 Run
=====

The sign-off power check ran alone (verdict PARTIAL, every other check not run) on the release 2.0 layout of run R19,
once for each speed grade. Both runs read the same ``final.def`` (SHA-256 d8c4b7b2...) and ``synth.v`` of commit
e6deda1 and simulate the testbench's workload (``test=workload``, seed 1) on the routed netlist without cell delays,
from reset to the end of the run. The workload carries 4,646 input beats and 768 output beats over 17,878 cycles of
the testbench, and sign-off takes 17,886 cycles of it (14,308.8 ns at 800 ps, 15,900.7 ns at 889 ps). Power is at
TT in the func mode with the routed parasitics, and every one of the 213,726 pins was annotated.

.. code-block:: text

   PASS  power        3 of 3 items passed, 263 s
   figures: power_mw=92.028
   PASS  power        3 of 3 items passed, 262 s
   figures: power_mw=82.487

``make power-split`` and ``make register-activity`` then ran on each run's folder, with ``POWER_NETLIST`` set to the
release layout's ``final.v``. Their outputs are kept in ``runs/r20/`` (``split_1250.txt``, ``split_1125.txt``,
``registers_1250.txt``, ``registers_1125.txt``). The first splits the instance table by cell class and by unit, and the
second ranks the registers by clocked and load cycles from the pin activity that the sign-off run wrote. For the groups
of the release plan, the loads were also counted in the testbench's throughput window, from an RTL simulation of the
same workload at 800 ps with ``u_config``, ``u_sequencer``, ``u_in_port`` and ``u_drain`` traced to a VCD
(``make -f tools/sim.mk workload-trace``, then ``make register-activity REGISTER_VCD=FILE`` with the VCD that it
writes). That run passed and gave the same window as the sign-off run.

.. code-block:: text

   throughput window: cycles 4640 to 17813, 5120 samples
   FIGURE window_start_ns 3718.0
   FIGURE window_end_ns 14256.4
   BENCH PASS

2 Power by part
===============

The parts below are sign-off's own figures from its report. The macro part is the Liberty power of the nine macros
plus the per-macro figures of the sign-off limits (3.4 and 1.7 mW at 1.25 GHz, 3.0 and 1.5 mW at 1.125 GHz), which
sign-off adds to the report but not to the instance table.

==========================  ===========  ===========
Part (mW)                   800 ps       889 ps
==========================  ===========  ===========
Total                       92.028       82.487
Clock                       5.683        5.115
Sequential                  10.231       9.208
Combinational               11.889       10.701
Macro                       64.225       57.464
of it Liberty               38.725       34.964
of it per-macro figures     25.500       22.500
Leakage                     1.198        1.198
Internal                    53.363       48.021
Switching                   11.967       10.769
Energy of the workload      1,316.8 nJ   1,311.6 nJ
==========================  ===========  ===========

The workload takes as many cycles at either grade, so its energy is nearly the same and power scales with the clock.

3 Power by cell class
=====================

The script sorts every instance of the table into one class by the first rule that matches, in the order of the
table below. Clock tree buffers are the tree's ``clkbuf*`` cells and the nine macro clock feeds (``*_macro_clock*``).
Spare cells carry the ``spare_NN_`` prefix of the island insertion. Hold buffers (``hold*``) come from the hold
repair, repair buffers (``rebuffer*``, ``split*``, ``load_slew*``) from the design and setup repairs, and the rebuilt
logic (``remap*``) from the setup repair where it rebuilds gates, so its cells are gates and not buffers. Port
buffers are ``input*`` and ``output*`` of the port buffering, and the scan enable and scan input buffers. A master
that fits none of the classes stops the script.

=====================  =======  =========  =========  ==========
Class                  Cells    800 ps     889 ps     Leakage
                                (mW)       (mW)       (mW)
=====================  =======  =========  =========  ==========
Macros, Liberty        9        38.725     34.964     1.1601
Fill and taps          351,152  0          0          0
Clock tree buffers     788      5.477      4.929      0.0040
Clock gates            178      0.206      0.185      0.0006
Spare registers        158      0.000      0.000      0.0004
Registers              8,565    10.230     9.207      0.0142
Spare logic            948      0.001      0.001      0.0009
Hold buffers           5,354    0.683      0.615      0.0005
Repair buffers         2,992    1.696      1.527      0.0025
Rebuilt logic          1,158    0.263      0.236      0.0009
Port buffers           229      0.018      0.016      0.0000
Tie cells              230      0.000      0.000      0.0000
Other logic            34,642   9.228      8.306      0.0137
Sum, instance table    406,403  66.528     59.987     1.1977
=====================  =======  =========  =========  ==========

The classes add up to the table's total within 1 ppm at both grades, and the report's total exceeds the table by
exactly the per-macro figures (25.500 and 22.500 mW). The clock part of sign-off equals the tree buffers and the
clock gates (5.477 + 0.206 mW), the sequential part the registers with the spare ones, and the combinational part the
remaining classes.

The tree buffers by master are listed below.

=============================  =====  ========  ========
Master                         Cells  800 ps    889 ps
                                      (mW)      (mW)
=============================  =====  ========  ========
BUFx6f                         302    1.938     1.744
BUFx24                         201    1.271     1.144
BUFx8                          114    0.744     0.670
BUFx12f                        61     0.685     0.616
BUFx16f                        22     0.376     0.339
BUFx4                          79     0.204     0.184
BUFx16f, macro clock feeds     9      0.258     0.232
=============================  =====  ========  ========

The 479 leaf buffers take 3.59 mW of the tree's 5.22 mW at 800 ps, of which 2.18 mW is switching power of the leaf
nets and the clock pins on them.

4 Power by unit
===============

Registers, clock gates, macros and other named cells carry their unit as the first component of their name, the
macro clock feeds as the prefix of theirs, and the five top-level registers count as the top. Every other cell takes
the unit of the loads on its output nets, first where a load is named and then back through logic until nothing
changes. Cells left after that take the unit of the driver of an input (port buffers of outputs, mostly). A clock
tree buffer whose loads lie in more than one unit is kept apart as the shared tree. The routed netlist has no
hierarchical net names, so that rule never applied.

.. code-block:: text

   unit by rule: fanin 191, fanout, named loads 13713, fanout, through logic 31252, name 10095
   cells with loads in more than one unit, given to the unit with the most load pins: 514
   unassigned: 0

The units are listed below, with the macros at their Liberty power only.

=====================  ======  ========  ========  ==============
Unit                   Cells   800 ps    889 ps    Macros, 800 ps
                               (mW)      (mW)      (mW)
=====================  ======  ========  ========  ==============
u_window               651     14.627    13.215    14.245
u_cube                 629     14.331    12.922    13.839
u_blend                4,606   8.789     7.935     7.146
u_temporal             9,474   5.349     4.814     ``-``
u_dct_col              6,507   4.891     4.402     ``-``
u_idct                 12,859  4.017     3.616     ``-``
u_vectors              405     3.615     3.266     3.495
u_fetch                5,281   3.017     2.715     ``-``
u_dct_row              3,892   2.816     2.535     ``-``
u_row_tr               3,607   1.634     1.471     ``-``
Shared clock tree      120     1.242     1.118     ``-``
u_drain                3,876   1.136     1.022     ``-``
u_in_port              1,175   0.638     0.574     ``-``
u_config               433     0.212     0.190     ``-``
u_sequencer            566     0.203     0.183     ``-``
Top                    64      0.011     0.010     ``-``
Spare cells            1,106   0.001     0.001     ``-``
=====================  ======  ========  ========  ==============

5 Registers by clocked and load cycles
======================================

Each flop's clock was traced through the tree's buffers in the routed netlist to a clock gate or to the ``clk`` port.
Its clocked cycles are half the transitions at its clock pin, and the load cycles of a register are the most changes
of any of its bits at the outputs. A load that writes the value already held is not seen, so the load cycles are a
lower bound and the savings an upper bound. For all 178 gates the gated clock pulses agree with the cycles in which
the enable is high within 1%. The activity covers the whole sign-off window, reset and configuration included, which
is the window of the power figures.

The clock pin power of a flop is taken as the median internal power of the free-running flops whose data and output
never move. It is listed below at 800 ps, beside the median of the free-running flops that do toggle.

=======  ======  =========  ========  =========
Master   Quiet   Quiet      Toggling  Toggling
         flops   (uW)       flops     (uW)
=======  ======  =========  ========  =========
SDFHx1   375     1.515      1,194     1.495
SDFHx2   21      1.565      43        1.518
SDFHx4   6       2.254      80        2.476
=======  ======  =========  ========  =========

At 889 ps the SDFHx1 figure is 1.363 uW. The mean power of all 8,565 registers, the gated ones included, is 1.194 uW
at 800 ps. A clock gate takes 0.849 uW.

The saving of a group is the clock pin power of its flops over the clocked cycles in excess of its load cycles, and
the net figure of a free-running group takes off one clock gate. The ranking orders the 413 groups by flops times
idle clocked cycles. Its first 20 rows at 800 ps are below.

====  =====================================  =====  =======  =====  ======  =====  ========
Rank  Group                                  Flops  Clocked  Load   Ratio   Clock  Saving
                                                                                   (uW)
====  =====================================  =====  =======  =====  ======  =====  ========
1     ``u_fetch/g_aligner[0].rows``          320    15,563   1,489  10.5    gated  381.4
2     ``u_fetch/g_aligner[1].rows``          320    15,563   1,513  10.3    gated  380.8
3     ``u_temporal/pending_token``           110    17,886   204    87.7    free   164.7
4     ``u_in_port/head_data``                120    17,886   1,962  9.1     free   162.0
5     ``u_in_port/spare_data``               120    17,886   1,962  9.1     free   161.8
6     ``u_drain/spare_data``                 80     17,886   0      none    free   121.2
7     ``u_drain/out_data``                   80     17,886   419    42.7    free   118.4
8     ``u_temporal/threshold_low``           68     17,886   249    71.8    free   113.0
9     ``u_temporal/threshold_high``          68     17,886   256    69.9    free   112.9
10    ``u_dct_col/u_engine/stage2_carry_q``  128    15,563   6,542  2.4     gated  97.8
11    ``u_config/slot_weights``              64     17,886   1      17,886  free   96.9
12    ``u_dct_row/u_engine/stage2_carry_q``  128    15,563   6,712  2.3     gated  96.0
13    ``u_dct_row/u_engine/stage2_sum_q``    128    15,563   7,199  2.2     gated  90.7
14    ``u_dct_row/u_engine/stage3_q``        128    15,563   7,199  2.2     gated  90.7
15    ``u_drain/assembly``                   60     17,886   419    42.7    free   88.8
16    ``u_dct_col/u_engine/stage1_q``        136    15,563   7,926  2.0     gated  88.6
17    ``u_dct_col/u_engine/stage2_sum_q``    128    15,563   7,699  2.0     gated  85.3
18    ``u_temporal/w_b``                     128    15,563   7,880  2.0     gated  89.7
19    ``u_dct_col/read_stage_q``             128    15,563   7,901  2.0     gated  83.1
20    ``u_dct_col/u_engine/stage3_q``        128    15,563   7,984  1.9     gated  82.2
====  =====================================  =====  =======  =====  ======  =====  ========

The engines' stage registers are gated already and load about every other enabled cycle by this count. Their loads are
valid-driven, and a stage that takes the same value twice is not seen, so these rows overstate what finer gating can
take. The free-running rows with ratios of 10 and more are the clear candidates. ``u_drain/spare_data`` never loads
because ``m_axis_tready`` is high in all but one cycle of the workload, and the aligner rows of the fetch sit behind
gates that are enabled in 87% of the cycles.

6 Against the release plan
==========================

The plan's estimates are set against this run at 800 ps below.

================================  =======================  ==========================  ==============================
Figure                            Plan                     R20, 800 ps                 Note
================================  =======================  ==========================  ==============================
Macros (mW)                       64.2                     64.225                      Holds
of it Liberty, per-macro figures  38.7, 25.5               38.725, 25.500              Holds
Clock network (mW)                5.7                      5.683                       Holds, with the gates and feeds
Tree buffers                      779                      779 + 9 feeds               See below
BUFx24, BUFx6f, BUFx8, BUFx12f    201, 302, 114, 61        201, 302, 114, 61           Holds
Clock gates                       178                      178, 0.206 mW               Holds
Registers (mW)                    10.2                     10.230                      Holds
Registers, spare flops            8,723, 158               8,565 + 158                 Holds
Combinational (mW)                11.9                     11.889                      Holds
Hold buffers                      5,354, 0.7 mW            5,354, 0.683 mW             Holds
Repair buffers                    2,981, 1.7 mW            2,992, 1.696 mW             See below
Leakage (mW)                      1.2                      1.198                       Holds, 1.160 of it macros
Per-flop clock power (uW)         1.19                     1.515 (SDFHx1)              See below
Gating saving, about 500 flops    0.6 mW                   0.719 mW, 509 flops         Holds within 20%, see below
================================  =======================  ==========================  ==============================

The tree has 779 ``clkbuf`` cells as planned, but the plan names only 678 of them. The other 101 are 79 BUFx4 and 22
BUFx16f, and the nine BUFx16f macro clock feeds come on top. Sign-off's clock part holds the tree (5.219 mW), the
feeds (0.258 mW) and the clock gates (0.206 mW).

The plan's 2,981 repair buffers are the ``rebuffer`` cells alone (1.693 mW), of which 1,250 are inverters. The 11
``load_slew`` buffers add 3 uW. Two more classes in the combinational part are not in the plan: 1,158 cells of rebuilt
logic (0.263 mW) and 229 port buffers (0.018 mW).

The plan's leakage of 1.2 mW is right in total, but 1.160 mW of it is the Liberty leakage of the nine macros. The
standard cells leak 0.038 mW, so leakage is not a lever for them.

The plan's 1.19 uW per flop is the mean power of all registers (10.230 mW over 8,565), which includes the gated ones at
their lower clock rates. A free-running SDFHx1 takes 1.515 uW at its clock pin. The plan's groups come to 509 flops, all
of them free-running: the 134 of ``u_config``, the 126 of ``u_sequencer`` and the 249 of ``u_in_port``. Gated down to
their load cycles they would save the amounts below, 0.72 mW at 800 ps and 0.65 mW at 889 ps, so the plan's 0.6 mW holds
within about 20%. The plan's per-flop figure is low, which its taking every cycle as idle partly offsets, since the
input buffer's two data registers load in 11% of the cycles. Not every one of the sequencer's flops holds state, though.
``spacing`` and ``lead`` change in most cycles, so the held state of the sequencer is a little under its 0.179 mW.

==========================  =====  ============  ============  ================  =================
Groups                      Flops  800 ps (mW)   889 ps (mW)   800 ps, net (mW)  800 ps, throughput
                                                                                 window (mW)
==========================  =====  ============  ============  ================  =================
``u_config``                134    0.203         0.183         0.195             0.203
``u_sequencer``             126    0.179         0.161         0.156             0.176
``u_in_port``               249    0.338         0.304         0.330             0.311
All three                   509    0.719         0.647         0.680             0.690
==========================  =====  ============  ============  ================  =================

In the throughput window alone (13,173 cycles, from the RTL trace) the configuration registers never load, and the
input buffer's two data registers load in 2,414 cycles (18%). The savings over that window are 0.203, 0.176 and
0.311 mW, 0.690 mW in all, so the window does not change the verdict. The trace counts a load as a cycle in which any
bit of the register changes, and it gives more loads than the most changes of one bit over the whole run
(``u_sequencer/blk_token`` 685 against 485, ``u_in_port/head_data`` 2,414 against 1,962). The bound from single bits
is loose for wide registers, so the savings of the ranking are upper bounds by that much more.

The net column takes off one clock gate for each of the 46 groups, which overstates the cost where one gate can serve
a whole unit. The savings leave out the switching power of the leaf nets at the clock pins, which sign-off books to
the tree buffers, so gating would save somewhat more than this.

7 Not checked
=============

The activity comes from a run without cell delays, so glitch power is left out, and the macros' power is only what
Liberty and the per-macro figures state. The load cycles are changes of value, so a load of an unchanged value is not
counted and every saving is an upper bound for its group. Only the groups of the plan's three units were counted in the
throughput window, and the ranking of all groups covers the whole sign-off window. A saving was not checked by gating a
register and running sign-off again, and the clock tree's change under new gates was not estimated. Clock tree buffers
that feed several units were not split among them.
