.. ============================================================
.. r15_release.rst
.. Release run of release 1.2
.. ============================================================

==============================
R15 Release run, release 1.2
==============================

1 Run
=====

Release 1.2 adds the clear of ``status_error`` by a configuration packet with ``clear_error`` (bit 32 of its second
beat) as a change in metal only on the layout of release 1.1. A fresh clone of commit a7fcd75 was made in the
project's work area with an empty build folder and built by ``make signoff SIGNOFF_FLAGS=--record``, which built
release 1.1 to GDS and then ran the sign-off of release 1.1 and that of the change side by side, each followed by
its own checks. ``make views``, ``make views-power`` (on the change's sign-off), ``make top-hold`` on the changed
layout and ``make eco-picture`` followed, and beside them the sign-off command ran once with ``--release`` on the
change's configuration. The flow had 8 cores and each sign-off 4. ``make signoff`` took 91 minutes, of which 14 for
the flow of release 1.1 and 47 s for the change's stage.

The final layout of release 1.1 equals that of R13 byte for byte (``final.def`` SHA-256 adf20d46...14031), so the
change starts from the signed-off layout of release 1.1. The changed layout (``build/eco1/layout/final.def``, SHA-256
e4d06114...1c4) equals the one that the stage wrote in the main work area before the run.

The sign-off figures were recorded by this run: with ``--record`` the record check writes the run's figures to
``runs/signoff.csv`` instead of comparing them. The rows of release 1.1 came out as recorded before (run R12), and the
change's configuration has rows of its own from this run. The release run of the command compared against them.

An earlier sign-off of the change in the main work area, on the same changed layout, passed every check but the record
check, which had no row for the change yet, and showed that the broken-input run of the spare-cell check looked for
its failure line with a leading blank (commit a7fcd75 fixed the pattern; the check itself had failed as it should).

2 The change
============

``flow/eco_clear_error.tcl`` opened the final layout of release 1.1 and printed the lines below.

.. code-block:: text

   eco: commit _010093_, next-state pin _049094_/A, flag net211, data bit _003558_
   eco: island 60, 13.3 um from the joined cells
   eco: 58521 nets held as special wires
   eco: 7 nets rerouted, router violations 0, layout violations 0, antenna violations 0

The commit term has no name in the netlist. The query takes the nets that lie in the fan-in of all 49 registers of
the set in force (``u_config/width``, ``height``, ``bypass`` and ``weights``) and keeps those whose registers include
``u_config/state``, ``head_width`` and ``head_height`` but no reset stage and no ``u_in_port/head_data`` bit. Exactly
one net answers, ``_010093_``, the NOR2 that synthesis made of the commit condition. The flag's next state is an
AO32 whose second term inverts an AND5 that reads the register's QN, and that AND5 pin is the only input in the cone
that reads the flag. The spare cells used are listed below (``spares_used.txt``; place is the cell origin).

==================  ===================  ======  ==============  =========================================
Instance            Cell                 Island  Place (um)      Function
==================  ===================  ======  ==============  =========================================
``spare_60_inv_a``  INVx2_ASAP7_75t_L    60      81.540, 93.150  ``~commit``
``spare_60_oai``    OAI21x1_ASAP7_75t_L  60      82.350, 93.150  ``~(status_error & ~(commit & bit 32))``
==================  ===================  ======  ==============  =========================================

The nets that the change touches (``nets_touched.txt``) are the seven below. Every other net, pin, via, special net
and component line of the DEF is that of release 1.1. While the seven were routed on M2 to M7, 58,521 routed nets were
held as special wires. The 92 clock-tree nets with a non-default rule stayed regular, because a special net loses its
rule's wider spacing (a first attempt put a new wire 18 nm from a trunk that asks for 36 nm), and the splice script
checked that none of them was routed anew.

========================  ============================================================
Net                       Change
========================  ============================================================
``_010093_``              Commit term, gains the inverter's input
``_003558_``              QN of ``u_in_port/head_data[32]``, gains the OAI21's A2
``net211``                ``status_error`` ahead of the output buffer, gains the OAI21's B
``_007922_``              QN of the status register, loses the AND5 input
``spare_60_tied_low``     Tie net of island 60, loses the two cells' four inputs
``eco1_commit_n``         New, inverter to OAI21 A1
``eco1_status_keep_n``    New, OAI21 to the AND5 input
========================  ============================================================

The wire of ``_003558_`` grew from 45.5 to 128.2 um on M6 and M7, as the head register lies about 60 um from the
status logic. The timing of the new paths is given below from the stage's own timing on the router's extraction, in
ps; the whole design stays at the figures of release 1.1 on the same extraction.

====================================  ===========  ========  ============  =========
Paths through                         Setup, SS    Hold, FF  Setup, SS     Hold, FF
                                      func                   shift
====================================  ===========  ========  ============  =========
Commit term into the inverter         +332.0       +98.4     +3,443.0      +98.4
``head_data[32]`` into the OAI21      +485.1       +100.1    +3,596.1      +100.1
Flag into the OAI21                   +584.8       +82.1     +3,695.8      +82.1
Every load of the commit term         +234.7       +86.8     +3,345.7      +86.8
Every load of ``head_data[32]``       +272.3       +68.5     +3,383.3      +68.5
``status_error`` output port          +261.4       +67.2     +2,128.4      +67.2
Whole design                          +0.9         +15.5     +1,564.1      +15.5
====================================  ===========  ========  ============  =========

The worst setup path through the new logic starts at ``u_in_port/head_valid``, runs through the commit term
(``_049068_``, NOR2), ``spare_60_inv_a``, ``spare_60_oai``, the AND5, its inverter and the AO32 into the status
register, and arrives at 759.6 ps against 1,091.6 ps required. The longer wire of ``head_data[32]`` cost its other
loads 68 ps (from +340.1 ps), the commit term's loads 34.5 ps and the status port 17.7 ps, all with large slack.

3 Sign-off
==========

The sign-off of release 1.1 ended as below, as in R13 (check lines shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  slack        36 of 36 items passed, 944 s
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  mutants      2 of 2 items passed, 3119 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off of the change ended as below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  frozen       4 of 4 items passed, 424 s
   PASS  slack        36 of 36 items passed, 757 s
   PASS  routing      6 of 6 items passed, 1111 s
   PASS  bench        15 of 15 items passed, 1318 s
   PASS  rtl          7 of 7 items passed, 1575 s
   PASS  gatesim      24 of 24 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 2994 s
   PASS  mutants      2 of 2 items passed, 3148 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saltarello_dnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen items read ``base_layers: 0 changes``, ``pins: 0 changes``, ``pin_order: 0 changes`` and
``outline: 0 changes``, and its goals ``cells_added 0``, ``cells_removed 0``, ``cells_moved 0``, ``cells_resized 0``
and ``nets_rerouted 7 (at least 7)``, ``(at most 7)``. Equivalence compares the changed routed netlist with the
netlist of the patched RTL from ``build/eco1/flow``, and the rtl check with the patched RTL. The mutant check drew
over the patched RTL and caught 27 of 30 in all modules (90%) and 16 of 20 in control logic (80%). Its seven survivors
are those of release 1.1 at the same places, four of them renumbered (91, 98, 106 and 109 are now 92, 99, 107 and
110). No mutant drawn in the change's logic survived: the one drawn in the status register (91) was caught.

The release run of the command (``--release``) on the change's configuration, in the same clone and beside the views,
ended as below. Its report marks the run as a release run with nothing open. Its figures line equals that of the
change's sign-off above, its record check compared those figures with the rows just recorded, and its mutant check
gave the same counts and survivors.

.. code-block:: text

   signoff 1.6d: saltarello_dnr_eco1 (block, asap7); logs in build/signoff_release
   PASS  frozen       4 of 4 items passed, 407 s
   PASS  drc          3 of 3 items passed, 2965 s
   PASS  mutants      2 of 2 items passed, 3116 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Own checks and views
======================

The own checks of release 1.1 passed as in R13. The own checks of the change, on the changed layout and the patched
RTL, passed with the lines below.

.. code-block:: text

   utilization: final       55928 cells     8008.7 um2   9 macros    9690.9 um2   L    31083.1 um2    56.9%
   slvt: PASS, SLVT share 0.0% of 55928 cells, limit 32%
   slices: 3108 registers, largest distance 0.000 um, limit 1.0 um
   clock: port registers within 9.8 ps of the insertion delay 218.1 ps, limit 30 ps, worst u_in_port/head_data[55]$_DFFE_PP_/CLK
   RESET4 PASS: no control output unknown from cycle 4 after reset to the end
   spares: 79 islands, 1106 cells, 2129 inputs tied
   spares: 2 cells used by the change and held to its list
   spares: farthest row position (141.9, 101.5) is 16.7 um from an island
   SCAN PASS: 16 chains flushed over 624 cycles at 4.0 ns
   eco: chains equal those of release 1.1
   [eqcheck] Verdict: EQUIVALENT (exit 0)

With the list of used spares less ``spare_60_oai``, the spare-cell check failed on that cell as it must
(``FAULT spare_60_oai/A1 is not tied through a tie cell``, and the same for A2, B and its loaded output). The four
tie inputs fewer than in R13 (2,129 against 2,133) are the four inputs of the two used cells. ``eq-final`` proved the
changed routed netlist equal to the patched RTL with the stage hints of the patched RTL's synthesis; with the hints
of the synthesis of release 1.1 the same proof had run out of its 1,800 s budget without a verdict.

The release 1.1 testbench with the release 1.1 case ``config_switch`` fails on the patched RTL, which is finding C1
of the design review: ``status_error fell without a reset`` at cycle 8,919, after the configuration whose bit 32 the
old case generator had set at random, and ``status_error is 0, expected 1`` at the end (run by hand in the main work
area with the simulator recipe of ``tools/sim.mk``). With the patched cases the release 1.1 testbench passes all its
11 runs on the patched RTL, run the same way, and the patched testbench passes its 12 runs in the change's sign-off.

``make views`` wrote the views of release 1.2 from the changed layout and passed with the lines below; the three
arc checks are SS, TT and FF in that order, with the figures of R13 and R14 but for the largest TT hold share
(12.31 ps against 12.32 ps). The abstract written from the changed layout equals one written from the layout of
release 1.1 but for the header line that names its source, so the LEF of release 1.1 stands.

.. code-block:: text

   lef: PASS, build/views/saltarello_dnr.lef
   lef: PASS, build/views/saltarello_dnr_overlap.lef
   timing: SS func setup   all     wns      0.90 tns       0.00 violating 0
   timing: FF func hold    all     wns     15.49 tns       0.00 violating 0
   timing: FF shift hold    input   wns     23.23 tns       0.00 violating 0
   arcs: PASS, 488 arcs, 441 within 3.0 ps, 47 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: PASS, 488 arcs, 437 within 3.0 ps, 51 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: PASS, 488 arcs, 432 within 3.0 ps, 56 pessimistic by their shared inputs and 0 more pessimistic in the model
   eco: LEF equal to that of release 1.1 but for its header line

The views' timing differs from that of R13 only in the shift mode's input and output hold (+23.2 and +48.0 ps against
+22.7 and +48.5 ps). ``make top-hold`` on the changed layout, after the views, ended as below (shortened). The output
side of each mode now counts only the outputs that the SoC samples in it, so the early window of the func mode is set
by a functional output and that of the shift mode by a scan output (integration notes, section 4.3).

.. code-block:: text

   top_hold: summary func internal block 15.48 top 15.48 delta 0.00 to 0.00
   top_hold: summary func interface netlist late 52.92 at pin slew 82.64, early 39.42 at pin slew 82.64
                     (from u_block/u_drain/out_data[51] to u_soc_out_m_axis_tdata_51/D)
   top_hold: summary func interface model late 53.78 at pin slew 81.39, early 38.44 at pin slew 81.39
   top_hold: summary shift interface netlist late 52.92 at pin slew 82.64, early 23.23 at pin slew 82.64
                     (from u_block/u_idct/row_q[7][0] to u_soc_out_scan_out_4/D)
   top_hold: summary left to the SoC at its clock pin 15.48 ps, limited by internal hold, func

``make views-power`` on the change's sign-off gave 81.09 mW in all, 57.47 mW of it macros, and own drops of 10.30 mV
on VDD and 12.30 mV on VSS, as in R13. The picture of the README was drawn from the changed layout of this run by
``flow/picture.py`` of commit 1fb40a6, which reads the wiring of the touched nets without the router's patches; the
picture that the run itself drew with the script of commit a7fcd75 read those patches as points and was not kept.

5 Figures
=========

The figures of release 1.2 are listed below against release 1.1, from the sign-off reports unless marked.

=====================================  ======================  ======================  ==========================
Figure                                 R13, release 1.1        R15, release 1.2        Limit
=====================================  ======================  ======================  ==========================
Setup slack, func, SS                  +8.3 ps                 +8.3 ps                 0 or more
Setup slack, func, FF                  +205.3 ps               +204.5 ps               0 or more
Hold slack, func, SS                   +38.5 ps                +38.5 ps                0 or more
Hold slack, func, FF                   +14.4 ps                +13.7 ps                0 or more
Setup slack, shift, SS                 +1,564.9 ps             +1,566.0 ps             0 or more
Hold slack, shift, FF                  +14.4 ps                +13.7 ps                0 or more
Static IR drop, VDD and VSS            1.47%, 1.75%            1.47%, 1.75%            3% per rail
Port registers against the mean, FF    11.4 ps                 11.4 ps                 30 ps
Clock slew                             26.8 ps                 26.8 ps                 60 ps
Insertion delay, skew at SS (own)      218.1 ps, 17.1 ps       218.1 ps, 17.1 ps       none
Cells after synthesis, placed          44,428, 55,928          44,428, 55,928          about 50,000 placed
                                                               (44,567 patched RTL)
Spare cells in use                     none                    2 of 1,106              none
Power, workload at TT                  81.09 mW, estimate      81.09 mW, estimate      none
Wire length, vias                      376,943 um, 538,512     377,044 um, 538,543     none
Router violations                      0 at finish             0 (finish and change)   0
DRC rules failed                       0                       0                       0
Stock DRC markers, not judged          74,071                  74,072                  none
Lines and branches covered             99.4%, 98.8%            99.4%, 99.0%            90%
Mutants caught, all and control        90.0%, 80.0%            90.0%, 80.0%            85% and 70%
Gate-level runs                        22 of 22                24 of 24                every run passes
=====================================  ======================  ======================  ==========================

The hold slack at FF moved from +14.4 to +13.7 ps on the same path, from ``s_axis_tdata[110]`` into
``u_in_port/head_data[110]``, which has no cell or net of the change. Its input budget counts from a register's clock
arrival, which reads 123.7 ps on the changed layout against 124.3 ps in R13. The required time is unchanged at 168.2
ps, and the data arrives 0.7 ps earlier, 0.6 ps of it from that clock arrival. The one new stock marker is a
V5.M6.AUX.2 at 82.32, 93.38 um, on the change's wiring beside island 60. Sign-off does not judge that class, which
release 1.1 breaks 13,215 times; the router's and sign-off's rule checks find nothing there.

6 Not checked
=============

An error raised in the very cycle in which a clear takes effect cannot be driven from the ports, so the priority of
the error over the clear rests on the RTL and on the equivalence of the changed netlist with it; the testbench shows
the nearest orders. A clear that waits in the skid buffer is checked for its order, not its exact edge. The new paths'
timing above is the stage's own, on the router's extraction; sign-off times them with every other path, and its
worst paths lie elsewhere. The memory macros have typical views only, so every figure that touches them is an
estimate. The DRC deck ran on 82 of the die's 408 windows, as sign-off draws them, and the macros are black boxes to
DRC and LVS. The broken RTL copies with which the idle checks of the testbench were seen to fail apply to release 1.1
only and were not run on the patched copy.
