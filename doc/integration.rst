.. ============================================================
.. integration.rst
.. Notes for placing saltarello_dnr in the SoC
.. ============================================================

================================
Saltarello-DNR integration notes
================================

1 Block
=======

``saltarello_dnr`` is a flat hard block in an L outline with one clock, one synchronous reset and one supply pair. The
SoC places four copies, one for each encode pipe, each in orientation R0. The ports, packets and stream rules are
given in the interface specification, and the function, schedule and floorplan in the block specification.

These notes describe release 2.0, which has the function of release 1.2 on new base layers closed at 800 ps, and
which serves both speed grades of the SoC, 1.25 GHz and 1.125 GHz, with one layout. The outline, pins, macros,
supply grid, clock structure, scan chains' count and spare islands are those of release 1.x, and the abstract equals
that of release 1.2 but for its header line (section 2). The figures come from run R19, the release build of commit
@RELCOMMIT@, unless they name another run. Each names the script or report that produced it.

The base layers carry 79 islands of spare cells for changes in metal only, 1,106 cells named ``spare_NN_...`` with
every input tied low and every output free (specification, section 9.4). They hold no function, are on no scan chain
and draw no clock, so nothing in these notes depends on them.

2 Views
=======

``make views`` writes the hand-off views of release 2.0 from the layout in ``build/flow`` into ``build/views``, and
``make views-layout FLOW_DIR=... VIEWS_DIR=...`` does the same for any routed layout without its earlier stages. The
views that do not depend on the clock lie in ``build/views``, and those of each grade, written with that grade's
period and budgets, in ``build/views/1250`` and ``build/views/1125``. ``make lef-compare`` compares the abstract with
one written from the floorplan of release 1.2. Every timing session holds one corner. The views are listed below,
with ``G`` for the grade (1250 or 1125).

================================  ======  ===========================================  =======================================
File                              Corner  Made by                                      Checked against
================================  ======  ===========================================  =======================================
``saltarello_dnr.gds``            n/a     Copy of the final GDS merge                  Sign-off reads the same file
``saltarello_dnr.lef``            n/a     ``scripts/abstract_lef.py`` from the DEF     ``scripts/check_lef.py``, against the
                                                                                       DEF; the abstract of release 1.2
``saltarello_dnr_overlap.lef``    n/a     The same, with the L on an OVERLAP layer     ``scripts/check_lef.py``
``saltarello_dnr.v``              n/a     Netlist without fillers, taps and decaps     No physical-only cell left
``saltarello_dnr.spef``           n/a     Copy of the flow's final extraction          Used by every timing session
``slices.tcl``, ``slices.txt``    n/a     The bit-slice script and the sites it wrote  Placement check of the flow
``pins.rst``                      n/a     ``scripts/pin_table.py`` from the DEF        Tables of section 3
``G/saltarello_dnr_G_SS.lib``     SS      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``G/saltarello_dnr_G_TT.lib``     TT      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``G/saltarello_dnr_G_FF.lib``     FF      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``G/saltarello_dnr_G_func.sdc``   SS      Constraints of the func mode as timed        Written by the SS timing session
``G/saltarello_dnr_G_shift.sdc``  SS      Constraints of the shift mode as timed       Written by the SS timing session
``G/timing_*.txt``, ``G/*.rpt``   SS, FF  ``scripts/view_timing.tcl``, one mode each   Summary of section 4
================================  ======  ===========================================  =======================================

The abstract writer of the router cannot express the L. With its default it blocks every layer from the implants to
M9 and fills the notch, and with ``-bloat_occupied_layers`` it blocks the whole bounding box on every layer, so the
neighbour in the notch could not be placed or routed. Both also give the supply pins shapes on M1 to M7. The abstract
is therefore written by ``scripts/abstract_lef.py`` from the final DEF. Its obstructions cover the two arms on M1 to
M7 and stand back one track pitch from each signal pin on the pin's layer, the signal pins are the DEF's pin shapes,
and the supply pins are the M9 straps, with the M8 straps under them as further shapes of the same pin so that no
chip wire on M8 can short them. LEF gives a macro a rectangular SIZE only, so a placer sees the L only through an
OVERLAP layer, which the kit's technology LEF leaves out. ``saltarello_dnr_overlap.lef`` carries that outline for a
technology LEF that declares the layer (``TYPE OVERLAP``). Read with the kit's own technology LEF, that file loses
every obstruction, so ``saltarello_dnr.lef`` is the default.

``scripts/check_lef.py`` fails the abstract if any obstruction lies on another layer, in the notch or outside the die,
if any part of an arm is open further than two pitches from a pin of that layer, if an obstruction comes within the
layer's spacing of a pin, if a signal pin differs from the DEF or lies off its edge (inputs and outputs of the
``s_axis`` stream on the west edge on a horizontal layer, all others on the south edge on a vertical layer), or if a
supply pin differs from the straps of its net. On run R15 both abstracts pass. On run R04 the writer's two abstracts
failed it with 48 and 43 faults, and ``tests/cases/abstract/block_bad.lef`` fails it in ``make views-checks-bad``.

The timing models are written from constraints without ``set_driving_cell``, because the model would otherwise count
the clock port's driving cell into every arc. ``scripts/check_view_arcs.py`` compares each model with the layout at
its own corner. OpenSTA times the layout with the SPEF, and then the model as a single cell, both with the clock port
as the reference, no uncertainty, ideal input edges and 5 fF on every output. The model's delay arcs are nominal and
its checks include the block's derates, so the model session applies the mode's global derates to the cell as the top
will. The input setup and hold constraints and the earliest and latest clock to output of every port must agree within
3 ps, which covers table interpolation at the model's load and slew points.

The model writer times a gate whose inputs share one net as if those inputs switch together. A series stack then
turns on later, and a parallel stack sooner, than the Liberty tables give for one input switching against steady
ones. The block's own timing and sign-off take one input at a time. Run R10 traced every arc on which the models are
more pessimistic than the layout to such gates. The shipped models keep the writer's reading, because it only ever
moves them to the safe side. For each corner the views target also writes a second model with shared inputs taken one
at a time (``build/views/work/tables``), and the difference between the two models is the shared-input share of each
arc. An arc passes when the second model agrees with the layout within 3 ps, its share lies no more than 3 ps on the
unsafe side, and the shipped model agrees with the layout within 3 ps plus that arc's own share. No other allowance
is given (``ARC_PESSIMISM`` is 0). The check fails on ``tests/cases/view_arcs/model_bad.txt``, a model whose
clock-to-output arcs lack the derate, and on ``tests/cases/view_arcs/tables_bad.txt``, which hides a 10 ps error of
the second model under a share.

The results of the check on run R15 are listed below, from the ``arcs:`` lines of the views log of release 1.2. All
three corners pass with the figures of release 1.1 (runs R13 and R14), but for the largest TT hold share, 0.01 ps
smaller. At SS the shipped model
gives the setup constraint of ``s_axis_tdata[15]`` 20.99 ps above the layout and the hold constraint of
``s_axis_tdata[17]`` 15.86 ps above it, which their shares of 20.94 ps and 15.90 ps cover. The second model agrees
with the layout within 0.20 ps at SS, 0.21 ps at TT and 0.16 ps at FF on every input arc, and the clock-to-output
arcs of the shipped models agree within 0.61 ps. A top timed with the shipped SS model therefore sees up to 21 ps
less setup margin and 16 ps less hold margin at an input than the layout has, and one timed with the TT model up to
11 ps and 12 ps less. The TT check takes the macro arcs at the same derates as the other corners (0.69 early,
1.53 late), as the constraints set them in every corner, although the macros' own views are typical.

======  ====  ===========  ============  ======  ===============================  ===============================  ======
Corner  Arcs  Within 3 ps  Within share  Beyond  Largest setup share              Largest hold share               Result
======  ====  ===========  ============  ======  ===============================  ===============================  ======
SS      488   441          47            0       20.94 ps (``s_axis_tdata[15]``)  15.90 ps (``s_axis_tdata[17]``)  Pass
TT      488   437          51            0       11.24 ps (``s_axis_tdata[15]``)  12.31 ps (``s_axis_tlast``)      Pass
FF      488   432          56            0       6.33 ps (``s_axis_tdata[15]``)   9.19 ps (``s_axis_tlast``)       Pass
======  ====  ===========  ============  ======  ===============================  ===============================  ======

3 Outline and pins
==================

The block is an L whose notch at the upper right belongs to the lookahead motion-estimation block. No row, cell, pin
or signal wire of the block lies in the notch, so the neighbour may be placed into it up to the notch edges. The
tables below were generated by ``scripts/pin_table.py`` from the final DEF of run R13. Release 2.0 places every
signal pin where release 1.2 has it (``flow/pins.txt``), and its abstract equals that of release 1.2 but for its
header line (``make lef-compare``, run R19).

============  ===============  ================
Shape         Lower left (um)  Upper right (um)
============  ===============  ================
Bounding box  0.000, 0.000     236.574, 160.110
Lower arm     0.000, 0.000     236.574, 88.290
Left arm      0.000, 88.290    141.966, 160.110
Notch         141.966, 88.290  236.574, 160.110
============  ===============  ================

The signal pins are listed below. The position is the pin centre along its edge, from the lower left corner.

=================  ======  ====  =====  =====  ==========================
Pin                Dir     Bits  Edge   Layer  Centre along the edge (um)
=================  ======  ====  =====  =====  ==========================
``scan_in``        input   16    South  M5     0.780 to 181.068
``rst_n``          input   1     South  M5     80.460
``status_error``   output  1     South  M5     82.764
``clk``            input   1     South  M5     94.380
``scan_en``        input   1     South  M5     105.612
``m_axis_tvalid``  output  1     South  M5     108.396
``scan_out``       output  16    South  M5     112.524 to 121.644
``status_idle``    output  1     South  M5     117.708
``m_axis_tready``  input   1     South  M5     121.260
``m_axis_tdata``   output  80    South  M5     126.252 to 151.404
``m_axis_tlast``   output  1     South  M5     127.692
``m_axis_tuser``   output  1     South  M5     128.460
``s_axis_tdata``   input   128   West   M4     0.780 to 72.108
``s_axis_tvalid``  input   1     West   M4     60.204
``s_axis_tuser``   input   2     West   M4     60.300 to 60.396
``s_axis_tready``  output  1     West   M4     60.492
``s_axis_tlast``   input   1     West   M4     60.588
=================  ======  ====  =====  =====  ==========================

Signals of the block use M1 to M7. The supply pins are the M9 straps listed below, which run the full height of
each arm. The M8 straps belong to the block's own grid, so the chip grid must cross the block on M9 only.

===  =====  ======  ==========  ================  ==========
Net  Layer  Straps  Width (um)  Centres (um)      Pitch (um)
===  =====  ======  ==========  ================  ==========
VDD  M9     15      1.600       9.200 to 233.200  16.000
VDD  M8     20      1.600       6.200 to 158.200  8.000
VSS  M9     15      1.600       6.000 to 230.000  16.000
VSS  M8     20      1.600       3.000 to 155.000  8.000
===  =====  ======  ==========  ================  ==========

4 Timing
========

4.1 Budgets
-----------

The block is closed against the budgets below, counted from the mean clock arrival at its registers, at the
1.25 GHz grade and signed off at both. The SoC must meet the other side of each budget for its grade.

=====================================  ========================  ========================  ===============================
Interface                              Inside, 1.25 GHz          Inside, 1.125 GHz         Outside the block
=====================================  ========================  ========================  ===============================
Input stream, ``m_axis_tready``,       800 - 400 ps              889 - 445 ps              400 or 445 ps from the
``rst_n``, ``scan_in``                                                                     reference-fetch engine
Output stream, ``s_axis_tready``,      800 - 320 ps              889 - 356 ps              320 or 356 ps to the adjacent
status, ``scan_out``                                                                       encoder core
Shift mode, all ports                  50% in, 60% out of 4 ns   50% in, 60% out of 4 ns   50% in, 40% out
=====================================  ========================  ========================  ===============================

Every input goes to a register and every output comes from a register, through at most a buffer. Inputs are modelled
as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF.

4.2 Results
-----------

OpenSTA timed the layout of release 1.2 with the router's SPEF, setup at SS and hold at FF, one corner and mode a
session, with the constraints of commit a7fcd75, which are those of release 1.1. Each path group is summarized below
as worst slack, total negative slack and failing endpoints in ps (``scripts/view_timing.tcl``, run R15). The figures
equal those of release 1.1 but for the shift mode's input and output hold, which were +22.7 ps and +48.5 ps.

=====  =========  =======  =======  ==========  =======  =============
Mode   Check      Input    Output   Reg to reg  Macro    All
=====  =========  =======  =======  ==========  =======  =============
func   Setup, SS  +8.0     +139.1   +0.9        +17.5    +0.9, 0, 0
shift  Setup, SS  +1557.5  +2012.6  +3111.9     +3128.5  +1557.5, 0, 0
func   Hold, FF   +19.1    +52.2    +15.5       +24.2    +15.5, 0, 0
shift  Hold, FF   +23.2    +48.0    +15.5       +24.2    +15.5, 0, 0
=====  =========  =======  =======  ==========  =======  =============

No endpoint fails in either mode. Sign-off of run R15 extracts the layout itself, and its slacks are the ones the
block is signed off with. It reports a worst setup slack of +8.3 ps at SS and a worst hold slack of +13.7 ps at FF
against +14.4 ps in release 1.1 (``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns`` of its report). The reports above,
like the timing models, use the router's extraction instead, which reads setup about 7 ps worse and hold about 1 ps
better. Whether the parasitics account for the whole difference has not been checked.

In the shift mode ``scan_en`` holds the test enable of every clock gate at 1, and the kit's clock gate then passes no
edge in OpenSTA, which would leave the 6,484 registers behind the 173 gates untimed. The shift-mode reports therefore
set the test-enable pins of the gates to 0 with their enables free, so that each gate passes the clock as it does in
silicon, while ``scan_en`` stays 1 at the flops. All registers are then timed in the shift mode except the 158 spare
flops, whose clock pins are tied, and 33 registers whose data input is constant. The ``gates:`` line at the head of
``timing_SS_shift.txt`` and ``timing_FF_shift.txt`` gives these counts. The delivered ``saltarello_dnr_shift.sdc``
keeps the mode's own case on ``scan_en`` only, so a top that times the shift mode must set the same case on the gates'
test-enable pins (cells ``*u_icg``, pin ``SE``) to time those registers.

4.3 Clock latency and hold at the top
-------------------------------------

The clock port's latency to the registers, midway between early and late, is listed below for balancing the SoC tree
against the block (``scripts/view_timing.tcl``, run R15, func mode, with the modelled clock driver). The figures
equal those of release 1.1.

======  ==========================  ====================  ===================
Corner  Port registers, min to max  Port registers, mean  All registers, mean
======  ==========================  ====================  ===================
SS      221.3 to 248.9 ps           231.6 ps              232.1 ps
FF      130.4 to 144.1 ps           138.1 ps              138.0 ps
======  ==========================  ====================  ===================

The timing models carry the same tree as their min and max clock tree path. A SoC clock driver at ``clk`` does not
change the hold slack of the block's internal paths. ``scripts/top_hold.tcl`` (``make top-hold``) timed the routed
netlist of release 1.2 in run R15 with its SPEF at FF behind BUFx4, BUFx12f and BUFx24 at input slews of 5 to 80 ps and
with clock wires of none, 50 ohm and 10 fF, and 200 ohm and 40 fF, 45 cases in each mode, which put 22 to 83 ps of
slew on the block's clock pin. In every case the worst internal hold slack was +15.48 ps, the same as the block alone,
from ``u_vectors/record_index[1]`` to the scan input of ``u_temporal/pending_token[1][16]``. The SoC buffer and the
tree down to the first branch are common to the launch and capture of every internal path, and the timer removes the
pessimism of that common path. A timer that does not remove it reads internal hold about 5 ps worse, so the SoC's
timing must remove it.

The hold left to the SoC at its clock pin is therefore the block's signed-off internal hold slack, +14.5 ps at FF in
run R15 (``u_drain/next_slot`` to the scan input of ``u_blend/row_placement[1]``), beyond the 8 ps of hold uncertainty
of the constraints. The flow's hold repair aims to leave at least 10 ps there, and ``make top-hold`` fails below that.
Sign-off's worst hold path, +13.7 ps, is an input path timed against the budget of section 4.1.

The interface paths leave more. With a SoC register (DFFHQNx1) on every port, clocked at the mean arrival of the
block's registers, the check finds how much later and how much earlier than that point the clock at ``clk`` may
arrive before an input or an output path fails hold. The SoC samples the functional outputs in the func mode and the
scan outputs in the shift mode only, so the output side of each mode counts only its own outputs. The windows are
listed below, at the slowest pin drive of the cases above (BUFx4 at 80 ps with the long wire).

=====  ================  ===================================  =====================================
Mode   Block view        Clock late, limited by an input      Clock early, limited by an output
=====  ================  ===================================  =====================================
func   Netlist and SPEF  52.9 ps, ``s_axis_tdata[69]`` into   39.4 ps, ``u_drain/out_data[51]`` to
                         ``u_in_port/spare_data[69]``         ``m_axis_tdata[51]``
func   FF timing model   53.8 ps, ``s_axis_tdata[69]``        38.4 ps, ``m_axis_tdata[51]``
shift  Netlist and SPEF  52.9 ps, ``s_axis_tdata[69]`` into   23.2 ps, ``u_idct/row_q[7][0]`` to
                         ``u_in_port/spare_data[69]``         ``scan_out[4]``
=====  ================  ===================================  =====================================

A top balanced to the models must therefore keep the SoC's clock at the ``clk`` pin between 38.4 ps early and 52.9 ps
late against the mean latency above in the func mode, and between 23.2 ps early and 52.9 ps late in the shift mode,
for which no timing model is delivered. Before release 1.2 these notes gave one window for both, 23.2 ps early, which
was set by ``scan_out[4]`` in the func mode, where the SoC does not sample it. The inputs ``s_axis_tdata[127:120]``,
whose bits the interface ignores, have no load in the netlist and no arc in the models, so no hold path starts at
them.

5 Power
=======

The block has one supply, VDD and VSS at 0.70 V. The sign-off power report of the change in run R15 gives the figures
below for the workload run at TT, within 0.01 mW of those of release 1.1 (``scripts/power_summary.py``, ``make
views-power``). The memory macros have typical views only, so the power is an estimate.

========================================================  ================================
Item                                                      Value
========================================================  ================================
Total power                                               81.1 mW
Macros, as counted by sign-off                            57.5 mW
Macros in the instance table (six 256x128 at 3.22 mW,     35.0 mW
one 256x64 at 3.16 mW, two register files at 6.24 mW)
Current per rail                                          115.8 mA
Own static drop, VDD and VSS                              10.3 mV (1.47%), 12.3 mV (1.75%)
Drop left to the chip grid at the M9 straps, VDD and VSS  10.7 mV (1.53%), 8.7 mV (1.24%)
========================================================  ================================

The macro figure of sign-off exceeds the instance table by 22.5 mW, which is 3.0 mW for each 256x128 memory and
1.5 mW for each other memory. The block's own drop was analyzed with the supply fed at three points under each
16 um bump on every second M9 strap of a rail. The SoC grid must therefore hold VDD at those straps within 10.7 mV of
the supply, and VSS within 8.7 mV of ground, while it delivers 115.8 mA, so that each rail stays within 3%.

6 Scan
======

``scan_en`` must be 0 in functional mode. In shift mode it is 1, the clock runs at 250 MHz (4 ns), and the 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 1 and 9 hold 496 flops and the other 14 hold 495, 7,922 in all (the
chain trace of ``scripts/scan_chains.py`` on the routed netlist of run R15, ``make eco-scan-check``, whose shift
simulation of every chain also passes, and whose chain list equals that of release 1.1). The spare flops are on no
chain. The chains invert every other bit, because the kit's scan flop has only an inverted output, so a chain of odd
length inverts its data end to end. ``scan_en`` also drives the test enable of every clock gate, so every flop is
clocked while it is 1.

7 Reset
=======

``rst_n`` is active low and synchronous to ``clk``, so the SoC must drive it from a reset synchronizer of the ``clk``
domain with its release timed by the input budget. The clock must run while reset is held, for at least three cycles.
The logic is reset from the third cycle after the port sees ``rst_n`` low and leaves reset three cycles after the port
sees it high. After release the blend clears its memories for 256 cycles, during which input beats are accepted but
no tile is issued. From edge 2 after ``rst_n`` falls until edge 3 after it rises, ``s_axis_tready`` and
``m_axis_tvalid`` are 0 (interface specification, section 5).

Each copy is reset on its own. A reset of one copy loses the tile in flight in that copy only, and its sender must
start again with a configuration if needed and the records of the first tile of a stripe. The other copies go on
unaffected, since the copies share no signal.

8 Error flag
============

``status_error`` is sticky. In release 1.1 only a reset clears it, and the reset loses the tiles in flight. From
release 1.2 on the SoC's firmware can clear it without a reset: a configuration packet that takes effect with bit 32
of its second beat (``clear_error``) at 1 clears the flag at the edge after the commit, unless an error is raised in
the same cycle (interface specification, sections 2.4 and 4). The rest of the packet takes effect as usual, so the
firmware repeats the set in force when it only wants the clear, and tiles in flight keep their own set.

Release 1.1 ignores the bit. From release 1.2 on it is a field, so every sender must drive bit 32 of a
configuration's second beat to 0 except in a packet meant to clear. A sender that fills unused bits at random would
clear errors that the firmware has not read.
