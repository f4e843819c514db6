.. ============================================================
.. integration.rst
.. Notes for placing saltarello_dnr in the SoC
.. ============================================================

================================
Saltarello-DNR integration notes
================================

1 Block
=======

``saltarello_dnr`` is a flat hard block with one clock, one synchronous reset and one supply pair. The ports, packets
and stream rules are given in the interface specification, and the function, schedule and floorplan in the block
specification.

These notes describe release 3.2, which delivers the block in two layouts of the same netlist. The L serves the
four-pipe SoC at both speed grades, 1.25 GHz and 1.125 GHz, and that SoC places four copies of it in orientation R0,
one for each encode pipe. The rectangular derivative serves the two-pipe SoC at the 1.25 GHz grade only and is
described in section 9.

Release 3.2 times every register in the shift mode, since its shift constraints and the delivered
``saltarello_dnr_*_shift.sdc`` set the test enables of the clock gates to 0, and budgets ``s_axis_tready`` as an
input-side path (section 4). Its RTL checks the look-back assertions only over windows without reset, which synthesis
does not see. Under the new func constraints synthesis gives a netlist of 43,733 cells against release 3.1's 44,696,
so both layouts are new, and in the rectangle the ECO stage buffers one memory input net (``flow/eco.tcl``). The
outlines, pins, macros, supply grid, scan chains and spare islands are those of release 3.1, and each outline's
abstract equals that of release 3.0 but for its header line (section 2). The figures of sections 2, 4, 5 and 9 come
from run R32 of commit 07c83fa, whose final DEFs the release run R33 of commit 03624cc rebuilt byte for byte and
signed off, and those of sections 3 and 6 to 8 from the earlier runs they name. Each
figure names the script or report that produced it.

The base layers carry 79 islands of spare cells for changes in metal only, 1,106 cells named ``spare_NN_*`` with
every input tied low and every output free (specification, section 9.4). They hold no function, are on no scan chain
and draw no clock, so nothing in these notes depends on them.

2 Views
=======

``make views`` writes the hand-off views of release 3.2 from the layout in ``build/flow`` into ``build/views``, and
``make views-layout FLOW_DIR=DIR VIEWS_DIR=DIR`` does the same for any routed layout without its earlier stages. The
views that do not depend on the clock lie in ``build/views``, and those of each grade, written with that grade's period
and budgets, in ``build/views/1250`` and ``build/views/1125``. ``make lef-compare`` compares the abstract of each
outline with one written from the floorplan of release 3.0. Every timing session holds one corner. The views are listed
below, with ``G`` for the grade (1250 or 1125).

================================  ======  ===========================================  =======================================
File                              Corner  Made by                                      Checked against
================================  ======  ===========================================  =======================================
``saltarello_dnr.gds``            n/a     Copy of the final GDS merge                  Sign-off reads the same file
``saltarello_dnr.lef``            n/a     ``scripts/abstract_lef.py`` from the DEF     ``scripts/check_lef.py``, against the
                                                                                       DEF; the abstract of release 3.0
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
supply pin differs from the straps of its net. On run R32 both abstracts of each outline pass. On run R04 the writer's
two abstracts failed it with 48 and 43 faults, and ``tests/cases/abstract/block_bad.lef`` fails it in ``make
views-checks-bad``.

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

The results of the check on run R32 are listed below, from the ``arcs:`` lines of the views log, for the models of the
1.25 GHz grade. All three corners pass. The largest shares lie on inputs of the input buffer, whose gates that carry
them were not traced. At SS the shipped model gives the hold constraint of ``s_axis_tdata[66]`` 22.32 ps above the
layout and the setup constraint of ``s_axis_tdata[68]`` 15.28 ps above it, which their shares of 22.38 ps and
15.24 ps cover. The second model agrees with the layout within 0.17 ps at SS, 0.20 ps at TT and 0.15 ps at FF on
every input arc, and the clock-to-output arcs agree within 0.67 ps. A top timed with the shipped SS model therefore
sees up to 16 ps less setup margin and 23 ps less hold margin at an input than the layout has. The models of the
1.125 GHz grade (``build/views/1125``) equal these but for their names and, in the TT model, a minimum period that
differs by less than 0.001 ps, and they pass the same check with the same figures.

======  ====  ===========  ============  ======  ===============================  ===============================  ======
Corner  Arcs  Within 3 ps  Within share  Beyond  Largest setup share              Largest hold share               Result
======  ====  ===========  ============  ======  ===============================  ===============================  ======
SS      488   331          157           0       15.24 ps (``s_axis_tdata[68]``)  22.38 ps (``s_axis_tdata[66]``)  Pass
TT      488   328          160           0       10.26 ps (``s_axis_tdata[68]``)  15.24 ps (``s_axis_tlast``)      Pass
FF      488   326          162           0       7.82 ps (``s_axis_tdata[66]``)   11.98 ps (``s_axis_tlast``)      Pass
======  ====  ===========  ============  ======  ===============================  ===============================  ======

3 Outline and pins
==================

The block is an L whose notch at the upper right belongs to the lookahead motion-estimation block. No row, cell, pin
or signal wire of the block lies in the notch, so the neighbour may be placed into it up to the notch edges. The
tables below were generated by ``scripts/pin_table.py`` from the final DEF of run R13. Releases 2.0 to 3.2 place
every signal pin where release 1.2 has it (``flow/l/pins.txt``), and the abstract of release 3.2 equals that of release
3.0 but for its header line (``make lef-compare``, run R32).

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

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Inside, 1.25 GHz
     - Inside, 1.125 GHz
     - Outside the block
   * - Input stream, ``m_axis_tready``, ``rst_n``, ``scan_in``
     - 800 - 400 ps
     - 889 - 445 ps
     - 400 or 445 ps from the reference-fetch engine
   * - ``s_axis_tready``
     - 800 - 400 ps
     - 889 - 445 ps
     - 400 or 445 ps to the reference-fetch engine
   * - Output stream, status, ``scan_out``
     - 800 - 320 ps
     - 889 - 356 ps
     - 320 or 356 ps to the adjacent encoder core
   * - Shift mode, all ports
     - 50% in, 60% out of 4 ns
     - 50% in, 60% out of 4 ns
     - 50% in, 40% out

Every input goes to a register and every output comes from a register, through at most a buffer. Inputs are modelled
as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF.

4.2 Results
-----------

OpenSTA timed the layout of release 3.2 with the router's SPEF, setup at SS and hold at FF, one corner and mode a
session, with the constraints of each grade (``scripts/view_timing.tcl``, run R32). Each path group is summarized
below as worst slack, total negative slack and failing endpoints in ps. The shift mode and the hold checks are the
same at both grades. The input group holds the enables of the input buffer's two clock gates, which take
``s_axis_tvalid`` against a gate clock that leads the registers' (specification, section 7.2).

=====  ===============  =======  =======  ==========  =======  =============
Mode   Check            Input    Output   Reg to reg  Macro    All
=====  ===============  =======  =======  ==========  =======  =============
func   Setup, SS, 800   +5.0     +44.4    +5.3        +6.5     +5.0, 0, 0
func   Setup, SS, 889   +49.0    +88.4    +94.3       +95.5    +49.0, 0, 0
shift  Setup, SS        +1605.0  +1983.6  +3205.3     +3206.5  +1605.0, 0, 0
func   Hold, FF         +21.7    +48.1    +13.8       +10.6    +10.6, 0, 0
shift  Hold, FF         +21.7    +48.1    +13.8       +10.6    +10.6, 0, 0
=====  ===============  =======  =======  ==========  =======  =============

No endpoint fails in either mode at either grade. Sign-off of run R32 extracts the layout itself, and its slacks are
those of the block's sign-off runs: a worst setup slack at SS of +5.7 ps at 800 ps and +51.9 ps at 889 ps, and a
worst hold slack of +9.8 ps at FF (``setup_slack_func_SS_ns`` and ``hold_slack_func_FF_ns`` of its reports). The
reports above, like the timing models, use the router's extraction instead, which reads setup 0.7 ps worse at 800 ps
and 2.9 ps worse at 889 ps, and hold 0.8 ps better. Whether the parasitics account for the whole difference has not
been checked.

In the shift mode ``scan_en`` is held at 1, which is also the test enable of every clock gate, and the kit's clock
gate passes no clock edge in OpenSTA while its test enable is 1. The shift constraints therefore set the ``SE`` pins
of the 200 gates (cells ``*u_icg``) to 0 with their enables free, so that each gate passes the clock as it does in
silicon, while ``scan_en`` stays 1 at the flops. The delivered ``saltarello_dnr_1250_shift.sdc`` and
``saltarello_dnr_1125_shift.sdc`` hold the same cases, one for each gate. Every register is then timed in the shift
mode except the 158 spare flops, whose clock pins are tied, and 37 registers whose data input is constant (``make
shift-timing``, run R32). The timer reports each of these cases as differing from the value that ``scan_en``
propagates (message 1521), which is expected.

4.3 Clock latency and hold at the top
-------------------------------------

The clock port's latency to the registers, midway between early and late, is listed below for balancing the SoC tree
against the block (``scripts/view_timing.tcl``, run R32, func mode, with the modelled clock driver). It is the same at
both grades. The mean latency of the port registers is 11.5 ps longer at SS and 7.6 ps longer at FF than in release 3.1.
The four clock gates whose enables take a port (the input buffer's two, on ``s_axis_tvalid``, and the drain's two, on
``m_axis_tready``) are left out of the port registers; their clock runs ahead of the registers', and their enables are
timed against it inside the block.

======  ==========================  ====================  ===================
Corner  Port registers, min to max  Port registers, mean  All registers, mean
======  ==========================  ====================  ===================
SS      285.7 to 297.7 ps           294.0 ps              293.2 ps
FF      155.3 to 167.2 ps           162.5 ps              162.1 ps
======  ==========================  ====================  ===================

The timing models carry the same tree as their min and max clock tree path. A SoC clock driver at ``clk`` does not
change the hold slack of the block's internal paths. ``scripts/top_hold.tcl`` (``make top-hold``) timed the routed
netlist of run R32 with its SPEF at FF behind BUFx4, BUFx12f and BUFx24 at input slews of 5 to 80 ps and with clock
wires of none, 50 ohm and 10 fF, and 200 ohm and 40 fF, 45 cases in each mode. In every case the worst internal hold
slack was +10.61 ps, the same as the block alone, from ``u_blend/g_update[0].read_word[116]`` to the write-data input
``wd_in[116]`` of the blend memory ``u_blend/u_blend0/u_macro``. The SoC buffer and the tree down to the first branch
are common to the launch and capture of every internal path, and the timer removes the pessimism of that common path. A
timer that does not remove it reads internal hold several ps worse (about 5 ps in release 1.1), so the SoC's timing must
remove it.

The hold left to the SoC at its clock pin is therefore the block's internal hold slack, +10.6 ps at FF in run R32,
beyond the 8 ps of hold uncertainty of the constraints. The flow's hold repair keeps the margins of release 1.x (16 ps
at the tree and global route, 12 ps after detailed routing), since hold does not depend on the period, and
``make top-hold`` fails below 10 ps. Release 3.1 left 12.7 ps, and release 3.0, whose last repair also padded the
endpoints that met its margin, 15.1 ps. Sign-off's worst hold path, +9.8 ps, is the same internal path with sign-off's
own extraction.

The interface paths leave more. With a SoC register (DFFHQNx1) on every port, clocked at the mean arrival of the
block's registers, the check finds how much later and how much earlier than that point the clock at ``clk`` may
arrive before an input or an output path fails hold. The SoC samples the functional outputs in the func mode and the
scan outputs in the shift mode only, so the output side of each mode counts only its own outputs. The windows are
listed below, at the slowest pin drive of the cases above (BUFx4 at 80 ps with the long wire).

=====  ================  =========================================  =========================================
Mode   Block view        Clock late, limited by an input            Clock early, limited by an output
=====  ================  =========================================  =========================================
func   Netlist and SPEF  56.0 ps, ``scan_in[13]`` to a scan         33.6 ps, ``u_drain/out_data[73]`` to
                         input of ``u_row_tr``                      ``m_axis_tdata[73]``
func   FF timing model   70.2 ps, ``scan_in[13]``                   19.6 ps, ``m_axis_tdata[73]``
shift  Netlist and SPEF  56.0 ps, ``scan_in[13]``                   17.9 ps, ``u_temporal/o1_a[0][0]`` to
                                                                    ``scan_out[14]``
=====  ================  =========================================  =========================================

A top balanced to the models must therefore keep the SoC's clock at the ``clk`` pin between 19.6 ps early and
56.0 ps late against the mean latency above in the func mode, and between 17.9 ps early and 56.0 ps late in the
shift mode, for which no timing model is delivered. These windows replace those of release 3.1 (28.2 ps early and
52.85 ps late in the func mode). The inputs ``s_axis_tdata[127:120]``, whose bits the interface ignores, have no load in
the netlist and no arc in the models, so no hold path starts at them.

5 Power
=======

The block has one supply, VDD and VSS at 0.70 V. The sign-off power reports of run R32 give the figures below for the
workload run at TT, at the period of each grade (``scripts/power_summary.py``, ``make views-power``). The memory
macros have typical views only, so the power is an estimate, and sign-off adds the macro power that the
specification gives for each grade (3.4 and 1.7 mW at 1.25 GHz, 3.0 and 1.5 mW at 1.125 GHz). Release 3.2 draws
0.28 mW more than release 3.1 at 800 ps and 0.25 mW more at 889 ps. Its combinational logic draws about 0.4 mW more
at each period, and its clock network and registers a little less.

========================================================  ==================  ==================
Item                                                      1.25 GHz (800 ps)   1.125 GHz (889 ps)
========================================================  ==================  ==================
Total power                                               89.1 mW             79.8 mW
Macros, as counted by sign-off                            64.2 mW             57.5 mW
Current per rail                                          127.2 mA            114.0 mA
Own static drop, VDD                                      11.50 mV (1.64%)    10.30 mV (1.47%)
Own static drop, VSS                                      13.00 mV (1.86%)    11.70 mV (1.67%)
Drop left to the chip grid at the M9 straps, VDD          9.50 mV (1.36%)     10.70 mV (1.53%)
Drop left to the chip grid at the M9 straps, VSS          8.00 mV (1.14%)     9.30 mV (1.33%)
========================================================  ==================  ==================

The block's own drop was analyzed with the supply fed at three points under each 16 um bump on every second M9 strap
of a rail. In the 1.25 GHz bin the SoC grid must therefore hold VDD at those straps within 9.5 mV of the supply, and
VSS within 8.0 mV of ground, while it delivers 127.2 mA, so that each rail stays within 3%.

6 Scan
======

``scan_en`` must be 0 in functional mode. In shift mode it is 1, the clock runs at 250 MHz (4 ns), and the 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 3, 6, 9, 12 and 15 hold 536 flops and the other 11 hold 535, 8,565
in all (the chain trace of ``scripts/scan_chains.py`` on the routed netlist of run R24, whose shift simulation of every
chain also passes). The flops are those of release 2.0, but the chains are stitched by location after placement,
and the placement of release 2.1 differs, so the order of the flops in a chain differs from release 2.0 and the SoC's
scan patterns must be generated again. The spare flops are on no chain. The chains invert every other bit, because the
kit's scan flop has only an inverted output, so a chain of odd length inverts its data end to end. ``scan_en`` also
drives the test enable of every clock gate, so every flop is clocked while it is 1.

7 Reset
=======

``rst_n`` is active low and synchronous to ``clk``, so the SoC must drive it from a reset synchronizer of the ``clk``
domain with its release timed by the input budget. The clock must run while reset is held, for at least three cycles.
The logic is reset from the third cycle after the port sees ``rst_n`` low and leaves reset three cycles after the port
sees it high. After release the blend clears its memories for 256 cycles, during which input beats are accepted but
no tile is issued. From edge 2 after ``rst_n`` falls until edge 3 after it rises, ``s_axis_tready`` and
``m_axis_tvalid`` are 0 (interface specification, section 5).

From power-up until the reset has passed the reset pipeline, the input buffer's two clock gates, enabled by
``s_axis_tvalid`` or the internal reset, can latch an unknown enable and so pass an unknown clock edge, and synthesis
warns of it. The registers behind them hold only data, have no reset and are read only after a beat has entered them,
while the flops that mark them full are reset. The four-state reset simulation (checks, section 3) sees no unknown
control output from cycle 4 after ``rst_n`` is first low.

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

9 Rectangular derivative
========================

9.1 Block and views
-------------------

The rectangular derivative is ``saltarello_dnr`` laid out in a rectangle for the slot of the two-pipe SoC. It is
built from a copy of the L's synthesized netlist, so its RTL, function, ports, macros, supply grid and test structure
are those of the L (block specification, section 14). The items in which it differs from the L are listed below. The
figures of sections 9.3 to 9.5 come from run R32, the layout that release 3.2 delivers. It keeps the floorplan and
spare islands of release 3.0 (runs R25 and R26) with the hold repair of release 3.1 (block specification, section
15), its ECO stage buffers one memory input net, and its abstract equals that of release 3.0 but for its header line
(``make lef-compare``, run R32).

=============  ==============================================  ==============================================
Item           L                                               Rectangular derivative
=============  ==============================================  ==============================================
Outline        L of 31,083 um2 in a box of 236.574 x 160.110   Rectangle of 204.930 x 136.620 um, 27,998 um2
               um, notch at the upper right
Speed grades   1.25 GHz and 1.125 GHz                          1.25 GHz only
Views          ``build/views``, grades 1250 and 1125           ``build/views_rect``, grade 1250
Signal pins    Places of section 3                             Own places (section 9.2)
Clock tree     Latency and windows of section 4.3              Own latency and windows (section 9.4)
Supply bumps   17 pads a rail                                  14 pads a rail (section 9.5)
Scan chains    Flop order and patterns of section 6            Own flop order and patterns (section 9.6)
Spare cells    79 islands, 1,106 cells                         78 islands, 1,092 cells
=============  ==============================================  ==============================================

``make views`` writes the views of both outlines, and ``make OUTLINE=rect views-outline`` those of the derivative
alone, from the layout in ``build/flow_rect`` into ``build/views_rect``. The files are made and checked as the L's
(section 2), with the 1.25 GHz grade only, and are listed below.

=======================================  ======  ===========================================  ==============================
File                                     Corner  Made by                                      Checked against
=======================================  ======  ===========================================  ==============================
``saltarello_dnr.gds``                   n/a     Copy of the final GDS merge                  Sign-off reads the same file
``saltarello_dnr.lef``                   n/a     ``scripts/abstract_lef.py`` from the DEF     ``scripts/check_lef.py``,
                                                                                              against the DEF
``saltarello_dnr_overlap.lef``           n/a     The same, with the box on an OVERLAP layer   ``scripts/check_lef.py``
``saltarello_dnr.v``                     n/a     Netlist without fillers, taps and decaps     No physical-only cell left
``saltarello_dnr.spef``                  n/a     Copy of the flow's final extraction          Used by every timing session
``slices.tcl``, ``slices.txt``           n/a     The bit-slice script and the sites it wrote  Placement check of the flow
``placement.tcl``                        n/a     Slice lanes and placement density            Placement check of the flow
``pins.rst``                             n/a     ``scripts/pin_table.py`` from the DEF        Tables of section 9.2
``power.txt``                            TT      ``scripts/power_summary.py`` from sign-off   Table of section 9.5
                                                 (``make OUTLINE=rect views-power``)
``1250/saltarello_dnr_1250_SS.lib``      SS      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``1250/saltarello_dnr_1250_TT.lib``      TT      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``1250/saltarello_dnr_1250_FF.lib``      FF      Timing model of the layout, own session      ``scripts/check_view_arcs.py``
``1250/saltarello_dnr_1250_func.sdc``    SS      Constraints of the func mode as timed        Written by the SS session
``1250/saltarello_dnr_1250_shift.sdc``   SS      Constraints of the shift mode as timed       Written by the SS session
``1250/timing_*.txt``, ``1250/*.rpt``    SS, FF  ``scripts/view_timing.tcl``, one mode each   Summary of section 9.3
=======================================  ======  ===========================================  ==============================

The abstract is written and checked as the L's. Its SIZE is the outline, so a placer needs no OVERLAP layer, and
``saltarello_dnr_overlap.lef`` carries the same box on that layer for a technology LEF that declares it. On run R32
both abstracts pass ``scripts/check_lef.py`` with 121 pin shapes on the south edge on M5, 133 on the west edge on M4,
13 M9 straps for each supply and obstructions on M1 to M7.

The port arcs of the three models were checked against the layout as for the L, within 3 ps and with
``ARC_PESSIMISM`` at 0. The results are listed below from the ``arcs:`` lines of the views log of run R32. All three
corners pass.

======  ====  ===========  ============  ======  ===============================  =================================  ======
Corner  Arcs  Within 3 ps  Within share  Beyond  Largest setup share              Largest hold share                 Result
======  ====  ===========  ============  ======  ===============================  =================================  ======
SS      488   317          171           0       14.34 ps (``s_axis_tdata[65]``)  21.06 ps (``s_axis_tdata[5]``)     Pass
TT      488   316          172           0       9.59 ps (``s_axis_tdata[65]``)   14.66 ps (``s_axis_tdata[5]``)     Pass
FF      488   321          167           0       7.30 ps (``s_axis_tdata[41]``)   10.99 ps (``s_axis_tdata[5]``)     Pass
======  ====  ===========  ============  ======  ===============================  =================================  ======

The largest shares lie on inputs of the stream input, whose gates that carry them were not traced. At SS the shipped
model gives the hold constraint of ``s_axis_tdata[5]`` 21.03 ps above the layout and the setup constraint of
``s_axis_tdata[65]`` 14.45 ps above it, which their shares of 21.06 ps and 14.34 ps cover. The second model agrees
with the layout within 0.22 ps at SS, 0.16 ps at TT and 0.26 ps at FF on every input arc, and the clock-to-output arcs
agree within 0.93 ps. A top timed with the shipped SS model therefore sees up to 15 ps less setup margin and 22 ps
less hold margin at an input than the layout has.

9.2 Outline and pins
--------------------

The derivative is a rectangle of 204.930 x 136.620 um, 27,998 um2, which is 3,085 um2 less than the L's area. The
tables below were generated by ``scripts/pin_table.py`` from the final DEF of run R26. They give the block in its own
frame (orientation R0), with every position measured from its lower left corner. The full pin table is
``build/views_rect/pins.rst``, which ``make views`` writes.

============  ===============  ================
Shape         Lower left (um)  Upper right (um)
============  ===============  ================
Bounding box  0.000, 0.000     204.930, 136.620
============  ===============  ================

The signal pins are summarized below by edge. The position is the pin centre along its edge.

=====  =====  ====  ===================================================  ==========================
Edge   Layer  Pins  Ports                                                Centre along the edge (um)
=====  =====  ====  ===================================================  ==========================
South  M5     121   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        0.780 to 149.484
                    ``scan_out``, ``status_*``, ``m_axis_*``
West   M4     133   ``s_axis_*``                                         0.780 to 48.588
North  none   0     none                                                 n/a
East   none   0     none                                                 n/a
=====  =====  ====  ===================================================  ==========================

The clock pin ``clk`` stands at 100.332 um on the south edge. Along that edge the scan inputs spread over the whole
range, the scan outputs lie from 100.620 to 102.444 um and ``m_axis_tdata`` from 103.596 to 139.308 um. The pins were
placed once by the router's pin placer in their regions and are fixed in ``flow/rect/pins.txt``, so every build of
the derivative keeps them. No pin lies on the north or east edge.

The supply pins are the M9 straps listed below, with the M8 straps of the block's own grid under them. As for the L,
the chip grid must cross the block on M9 only.

===  =====  ======  ==========  ================  ==========
Net  Layer  Straps  Width (um)  Centres (um)      Pitch (um)
===  =====  ======  ==========  ================  ==========
VDD  M9     13      1.600       9.200 to 201.200  16.000
VDD  M8     17      1.600       6.200 to 134.200  8.000
VSS  M9     13      1.600       6.000 to 198.000  16.000
VSS  M8     17      1.600       3.000 to 131.000  8.000
===  =====  ======  ==========  ================  ==========

9.3 Timing
----------

The derivative is closed and signed off at the 1.25 GHz grade only, against the budgets below, counted from the mean
clock arrival at its registers. They are the L's budgets of that grade (section 4.1), and the SoC must meet the
other side of each. Inputs are modelled as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF.

=====================  ==============================================  ================  =================
Path                   Ports                                           Inside the block  Outside the block
=====================  ==============================================  ================  =================
Inputs, func mode      Input stream, ``m_axis_tready``, ``rst_n``,     800 - 400 ps      400 ps
                       ``scan_in``
Input ready, func      ``s_axis_tready``                               800 - 400 ps      400 ps
mode
Outputs, func mode     Output stream, status, ``scan_out``             800 - 320 ps      320 ps
Inputs, shift mode     All inputs                                      4000 - 2000 ps    2000 ps
Outputs, shift mode    All outputs                                     4000 - 1600 ps    1600 ps
=====================  ==============================================  ================  =================

OpenSTA timed the layout of run R32 with the router's SPEF, setup at SS and hold at FF, one corner and mode a session
(``scripts/view_timing.tcl``). Each path group is summarized below as worst slack, total negative slack and failing
endpoints in ps. No endpoint fails. The worst input path runs from ``m_axis_tready`` to the enable of one of the
drain's two clock gates, which is timed against the gate's own clock as in the L.

=====  ===============  =======  =======  ==========  =======  =============
Mode   Check            Input    Output   Reg to reg  Macro    All
=====  ===============  =======  =======  ==========  =======  =============
func   Setup, SS, 800   +27.3    +49.9    +1.3        +5.7     +1.3, 0, 0
shift  Setup, SS        +1627.3  +2035.9  +3201.3     +3205.7  +1627.3, 0, 0
func   Hold, FF         +16.2    +55.4    +12.9       +13.6    +12.9, 0, 0
shift  Hold, FF         +16.2    +55.4    +12.9       +13.6    +12.9, 0, 0
=====  ===============  =======  =======  ==========  =======  =============

Sign-off of run R32 extracts the layout itself, and its slacks are those of the derivative's sign-off run. They
are listed below in ps from the figures of its report (``setup_slack_func_SS_ns``, ``hold_slack_func_FF_ns`` and the
others of each mode and corner). The hold slacks of both modes are equal.

==================  ==========  ==========  ==========
Check               SS          TT          FF
==================  ==========  ==========  ==========
Setup, func, 800    +7.1        +132.2      +187.9
Setup, shift        +1626.4     +1732.2     +1787.9
Hold, both modes    +30.5       +21.8       +9.5
==================  ==========  ==========  ==========

The worst setup path at SS runs from ``u_blend/g_update[1].read_word[96]`` to the write-data input ``wd_in[117]`` of
``u_blend/u_blend1/u_macro``, and the worst hold path at FF from ``u_dct_col/u_engine/tag3_q[2]`` to the write address
``waddr_in[2]`` of ``u_cube/u_cube_hi/u_macro``. The reports of ``scripts/view_timing.tcl``, like the timing models, use
the router's extraction instead. Their worst setup slack at SS lies 5.8 ps under sign-off's and their worst hold slack
at FF 3.4 ps over it, both on other paths, and they time the hold path above at +13.6 ps. Whether the parasitics account
for the whole difference has not been checked.

The shift constraints release the clock gates as described in section 4.2, and the delivered
``saltarello_dnr_1250_shift.sdc`` holds the same cases. All registers are then timed in the shift mode except the 156
spare flops, whose clock pins are tied, and 37 registers whose data input is constant (``make OUTLINE=rect
layout-checks``, run R32). A top that times the shift mode must set the same case on the gates' test-enable pins as for
the L.

9.4 Clock latency and hold at the top
-------------------------------------

The clock port's latency to the registers, midway between early and late, is listed below for balancing the SoC tree
against the derivative (``scripts/view_timing.tcl``, run R32, func mode, with the modelled clock driver). As in the L,
the four clock gates whose enables take a port are left out of the 361 port registers.

======  ==========================  ====================  ===================
Corner  Port registers, min to max  Port registers, mean  All registers, mean
======  ==========================  ====================  ===================
SS      279.0 to 303.8 ps           286.3 ps              290.4 ps
FF      151.9 to 170.1 ps           156.3 ps              159.6 ps
======  ==========================  ====================  ===================

The timing models carry the same tree as their min and max clock tree path. ``scripts/top_hold.tcl``, which
``make OUTLINE=rect layout-checks`` runs, timed the routed netlist of run R32 with its SPEF at FF in the 45 cases of
SoC clock driver, input slew and clock wire of section 4.3, in each mode. In every case the worst internal hold slack
was +12.87 ps, the same as the block alone, from ``u_idct/u_tr/g_row[6].g_col[0].cell_q[5]`` to the scan input of
``u_idct/irow_data_q[19]``. The SoC's timing must remove the pessimism of the common clock path, as for the L.

The check takes as the hold left to the SoC at its clock pin the least of the internal hold slack and the windows below.
For the derivative that is 10.93 ps in the func mode, limited by the early window of the FF timing model, and 0.93 ps
above the 10 ps at which the check fails. Sign-off's worst hold path, +9.5 ps, is the memory path of section 9.3, which
the router's extraction reads at +13.6 ps.

The windows are found as for the L, with a SoC register (DFFHQNx1) on every port, and every window is least at the
slowest pin drive, at which it is listed below.

=====  ================  =========================================  =========================================
Mode   Block view        Clock late, limited by an input            Clock early, limited by an output
=====  ================  =========================================  =========================================
func   Netlist and SPEF  50.2 ps, ``scan_in[1]`` to a scan          25.5 ps, ``u_drain/out_data[63]`` to
                         input of ``u_temporal``                    ``m_axis_tdata[63]``
func   FF timing model   64.9 ps, ``scan_in[1]``                    10.9 ps, ``m_axis_tdata[63]``
shift  Netlist and SPEF  50.2 ps, ``scan_in[1]``                    30.1 ps, a register of ``u_temporal`` to
                                                                    ``scan_out[15]``
=====  ================  =========================================  =========================================

A top balanced to the models must therefore keep the SoC's clock at the ``clk`` pin between 10.9 ps early and
50.2 ps late against its balance point in the func mode, and between 30.1 ps early and 50.2 ps late against the mean
latency above in the shift mode, for which no timing model is delivered. These windows replace those of release 3.1
(24.6 ps early and 52.35 ps late in the func mode). The func window holds whether the top balances to the mean
latency above or to the midpoint between the earliest and latest registers, at which the timing model clocks the SoC
registers. As in the L, the inputs ``s_axis_tdata[127:120]`` have no load in the netlist and no arc in the models.

9.5 Power
---------

The sign-off power report of run R32 gives the figures below for the workload run at TT at 800 ps
(``scripts/power_summary.py``, ``make OUTLINE=rect views-power``). The memory macros have typical views only, so the
power is an estimate, and sign-off adds the macro power of the specification as for the L. Clock network, registers,
combinational logic and macros add up to the total, and the leakage is counted within them.

========================================================  ==================
Item                                                      1.25 GHz (800 ps)
========================================================  ==================
Total power                                               88.49 mW
Clock network                                             4.02 mW
Registers                                                 8.78 mW
Combinational logic                                       11.44 mW
Macros, as counted by sign-off                            64.25 mW
Leakage, within the items above                           1.19 mW
Current per rail                                          126.4 mA
Own static drop, VDD                                      14.90 mV (2.13%)
Own static drop, VSS                                      14.80 mV (2.11%)
Drop left to the chip grid at the M9 straps, VDD          6.10 mV (0.87%)
Drop left to the chip grid at the M9 straps, VSS          6.20 mV (0.89%)
========================================================  ==================

The block's own drop was analyzed with the supply fed at three points under each 16 um pad on every second M9 strap
of a rail. The pads keep the L's pitch of 64 um along a strap, which over the 136.62 um height gives two pads a strap
and 14 a rail, in four rows 32 um apart at 28, 60, 92 and 124 um. The map is kept in
``signoff/saltarello_dnr.outline_rect.toml``. Each pad carries about a fifth more current than in the L, and the own
drop is higher. The SoC grid must therefore hold VDD at those straps within 6.1 mV of the supply, and VSS within
6.2 mV of ground, while it delivers 126.4 mA, so that each rail stays within 3%.

9.6 Scan
--------

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` as in the L. Chains 3, 6, 9, 12 and 15 hold 536 flops and the
other 11 hold 535, 8,565 in all (the chain trace of ``scripts/scan_chains.py`` on the routed netlist of run R26, whose
shift simulation of every chain also passes). The chains are stitched by location in the derivative's own placement,
so the order of the flops in a chain and the SoC's scan patterns are its own and must not be taken from the L's. The
156 spare flops are on no chain. Everything else of sections 6, 7 and 8 holds for the derivative, whose reset check
of run R26 also passes.
