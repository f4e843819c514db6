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

The figures in these notes come from run R08, the release build of commit 0adb3da, and from its sign-off. Each names
the script that produced it.

2 Views
=======

``make views`` writes the hand-off views from the layout in the flow folder into ``build/views``, and
``make views-layout FLOW_DIR=... VIEWS_DIR=...`` does the same for any routed layout without its earlier stages. Every
timing session holds one corner. The views are listed below.

==============================  ======  ===========================================  =========================================
File                            Corner  Made by                                      Checked against
==============================  ======  ===========================================  =========================================
``saltarello_dnr.gds``          n/a     Copy of the final GDS merge                  Sign-off reads the same file
``saltarello_dnr.lef``          n/a     ``scripts/abstract_lef.py`` from the DEF     ``scripts/check_lef.py``, against the DEF
``saltarello_dnr_overlap.lef``  n/a     The same, with the L on an OVERLAP layer     ``scripts/check_lef.py``
``saltarello_dnr_SS.lib``       SS      Timing model of the layout, own session      ``scripts/check_view_arcs.py``, 3 ps
``saltarello_dnr_TT.lib``       TT      Timing model of the layout, own session      Not compared
``saltarello_dnr_FF.lib``       FF      Timing model of the layout, own session      ``scripts/check_view_arcs.py``, 3 ps
``saltarello_dnr.v``            n/a     Netlist without fillers, taps and decaps     No physical-only cell left
``saltarello_dnr.spef``         n/a     Copy of the flow's final extraction          Used by every timing session
``saltarello_dnr_func.sdc``     SS      Constraints of the func mode as timed        Written by the SS timing session
``saltarello_dnr_shift.sdc``    SS      Constraints of the shift mode as timed       Written by the SS timing session
``timing_*.txt``, ``*.rpt``     SS, FF  ``scripts/view_timing.tcl``, one mode each   Summary of section 4
``slices.tcl``, ``slices.txt``  n/a     The bit-slice script and the sites it wrote  Placement check of the flow
``pins.rst``                    n/a     ``scripts/pin_table.py`` from the DEF        Tables of section 3
==============================  ======  ===========================================  =========================================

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
supply pin differs from the straps of its net. On run R08 both abstracts pass. The writer's two abstracts fail it
with 48 and 43 faults, and ``tests/cases/abstract/block_bad.lef`` fails it in ``make views-checks-bad``.

The timing models are written from constraints without ``set_driving_cell``, because the model would otherwise count
the clock port's driving cell into every arc. ``scripts/check_view_arcs.py`` compares each model with the layout at
its own corner. OpenSTA times the layout with the SPEF, and then the model as a single cell, both with the clock port
as the reference, no uncertainty, ideal input edges and 5 fF on every output. The model's delay arcs are nominal and
its checks include the block's derates, so the model session applies the mode's global derates to the cell as the top
will. The input setup and hold constraints and the earliest and latest clock to output of every port must agree within
3 ps, which covers table interpolation at the model's load and slew points. Where the model is more pessimistic than
the layout, up to 15 ps more is listed but allowed, because the model takes one constraint for a port whose fanout
reaches registers on several clock branches. This allowance was set after the results of run R04 had been seen. The
check fails on ``tests/cases/view_arcs/model_bad.txt``, a model whose clock-to-output arcs lack the derate.

The results of the check on run R08 are listed below. The FF model passes. The SS model fails on one arc, the setup
constraint of ``s_axis_tdata[15]``, which the model gives as 89.23 ps against 65.14 ps on the layout. That arc is
24.09 ps pessimistic, beyond the allowance, and its cause has not been found. A top timed with the SS model therefore
sees 24 ps less setup margin at that input than the layout has. Because the views target stops at the first failing
check, the FF comparison and the pin tables of section 3 were run on their own for run R08.

======  ====  ===========  ====================  ========================  ======
Corner  Arcs  Within 3 ps  Pessimistic, allowed  Beyond the allowance      Result
======  ====  ===========  ====================  ========================  ======
SS      488   424          63                    1 (``s_axis_tdata[15]``)  Fail
FF      488   423          65                    0                         Pass
======  ====  ===========  ====================  ========================  ======

3 Outline and pins
==================

The block is an L whose notch at the upper right belongs to the lookahead motion-estimation block. No row, cell, pin
or signal wire of the block lies in the notch, so the neighbour may be placed into it up to the notch edges. The
tables below were generated by ``scripts/pin_table.py`` from the final DEF of run R08. That outline is 236.358 um
wide, narrower than the 236.574 um of the block specification, and sign-off of run R08 fails its die-width goal of
236.5 to 236.6 um for this reason.

============  ===============  ================
Shape         Lower left (um)  Upper right (um)
============  ===============  ================
Bounding box  0.000, 0.000     236.358, 160.110
Lower arm     0.000, 0.000     236.358, 88.290
Left arm      0.000, 88.290    141.858, 160.110
Notch         141.858, 88.290  236.358, 160.110
============  ===============  ================

The signal pins are listed below. The position is the pin centre along its edge, from the lower left corner.

=================  ======  ====  =====  =====  ==========================
Pin                Dir     Bits  Edge   Layer  Centre along the edge (um)
=================  ======  ====  =====  =====  ==========================
``scan_in``        input   16    South  M5     0.780 to 180.108
``rst_n``          input   1     South  M5     81.516
``status_error``   output  1     South  M5     82.764
``clk``            input   1     South  M5     93.996
``scan_en``        input   1     South  M5     105.420
``m_axis_tvalid``  output  1     South  M5     107.628
``scan_out``       output  16    South  M5     112.620 to 121.548
``status_idle``    output  1     South  M5     117.132
``m_axis_tready``  input   1     South  M5     119.820
``m_axis_tdata``   output  80    South  M5     126.348 to 151.212
``m_axis_tlast``   output  1     South  M5     127.020
``m_axis_tuser``   output  1     South  M5     127.788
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

The block is closed against the budgets below, counted from the mean clock arrival at its registers. The SoC must
meet the other side of each budget.

=====================================  ========================  =============================================
Interface                              Inside the block          Outside the block
=====================================  ========================  =============================================
Input stream, ``m_axis_tready``,       889 - 445 ps              445 ps from the reference-fetch engine, which
``rst_n``, ``scan_in``                                           sits beyond the neighbour
Output stream, ``s_axis_tready``,      889 - 356 ps              356 ps to the adjacent encoder core
status, ``scan_out``
Shift mode, all ports                  50% in, 60% out of 4 ns   50% in, 40% out
=====================================  ========================  =============================================

Every input goes to a register and every output comes from a register, through at most a buffer. Inputs are modelled
as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF.

4.2 Results
-----------

OpenSTA timed the R08 layout with the router's SPEF, setup at SS and hold at FF, one corner and mode a session, with
the constraints of commit 0adb3da. Each path group is summarized below as worst slack, total negative slack and
failing endpoints in ps (``scripts/view_timing.tcl``, run R08).

=====  ==========  =======  ===========  ===========  ==========  ===================
Mode   Check       Input    Output       Reg to reg   Macro       All
=====  ==========  =======  ===========  ===========  ==========  ===================
func   Setup, SS   +54.4    +140.8       -4.9         +15.3       -4.9, -23.0, 13
shift  Setup, SS   +1606.1  +2012.1      +3122.2      +3224.9     +1606.1, 0, 0
func   Hold, FF    +9.3     +54.2        +11.4        +19.4       +9.3, 0, 0
shift  Hold, FF    +13.2    +59.0        +11.9        +19.4       +11.9, 0, 0
=====  ==========  =======  ===========  ===========  ==========  ===================

The 13 failing endpoints are register-to-register paths of the func mode at SS, with slacks from -4.91 to -0.01 ps.
Two are sums of the temporal filter (``u_temporal/sum_c``), nine are registers of the inverse transform's
transposition (``u_idct/u_tr``) and two belong to the second stage of the column transform (``u_dct_col``). Sign-off
of run R08, which extracts the layout itself, reports a worst setup slack of +10.5 ps at SS in the func mode and
passes its slack check. The reports above, like the timing models, use the router's extraction instead. Whether the
parasitics account for the whole difference of 15 ps has not been checked.

The kit's clock gate passes no edge in OpenSTA while its test enable is held at 1, so in the shift mode the registers
behind the gates are not timed by these reports. Sign-off times them.

4.3 Clock latency and hold at the top
-------------------------------------

The clock port's latency to the registers, midway between early and late, is listed below for balancing the SoC tree
against the block (``scripts/view_timing.tcl``, run R08, func mode, with the modelled clock driver).

======  ==============================  ==============================  ===================
Corner  Port registers, min to max      Port registers, mean            All registers, mean
======  ==============================  ==============================  ===================
SS      224.2 to 245.7 ps               234.0 ps                        231.6 ps
FF      131.3 to 142.9 ps               138.1 ps                        136.1 ps
======  ==============================  ==============================  ===================

The timing models carry the same tree as their min and max clock tree path. Flat timing at the top is expected to read
hold inside the block 4 to 6 ps worse than the block's own timing, so the block keeps at least 6 ps of hold slack at
FF. On run R08 its worst hold slack is +9.3 ps, from ``s_axis_tdata[5]`` to its input register in the func mode, which
leaves 3.3 ps after that margin. A top that balances to the models must keep the SoC's clock at the ``clk`` pin within
the skew that this leaves.

5 Power
=======

The block has one supply, VDD and VSS at 0.70 V. The sign-off power report of run R08 gives the figures below for the
workload run at TT (``scripts/power_summary.py``, ``make views-power``). The memory macros have typical views only,
so the power is an estimate.

========================================================  ==============================
Item                                                      Value
========================================================  ==============================
Total power                                               80.8 mW
Macros, as counted by sign-off                            57.5 mW
Macros in the instance table (six 256x128 at 3.22 mW,     35.0 mW
one 256x64 at 3.16 mW, two register files at 6.24 mW)
Current per rail                                          115.5 mA
Own static drop, VDD and VSS                              10.1 mV (1.44%), 11.2 mV (1.60%)
Drop left to the chip grid at the M9 straps, VDD and VSS  10.9 mV (1.56%), 9.8 mV (1.40%)
========================================================  ==============================

The macro figure of sign-off exceeds the instance table by 22.5 mW, which is 3.0 mW for each 256x128 memory and
1.5 mW for each other memory. The block's own drop was analyzed with the supply fed at three points under each
16 um bump on every second M9 strap of a rail. The SoC grid must therefore hold VDD at those straps within 10.9 mV of
the supply, and VSS within 9.8 mV of ground, while it delivers 115.5 mA, so that each rail stays within 3%.

6 Scan
======

``scan_en`` must be 0 in functional mode. In shift mode it is 1, the clock runs at 250 MHz (4 ns), and the 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chains 1 and 9 hold 496 flops and the other 14 hold 495, 7,922 in all (the
chain trace of ``scripts/scan_chains.py`` on the routed netlist of run R08, ``make scan-check``, whose shift
simulation of every chain also passes). The chains invert every other bit, because the kit's scan flop has only an
inverted output, so a chain of odd length inverts its data end to end. ``scan_en`` also drives the test enable of
every clock gate, so every flop is clocked while it is 1.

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
