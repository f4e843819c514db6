.. ==============================================================
.. checks.rst
.. Scan, reset and layout checks of the block
.. ==============================================================

======================
Saltarello-DNR checks
======================

1 Checks
========

Saltarello-DNR is one flat ASAP7 block with 16 scan chains and a three-stage synchronous reset pipeline, laid out
in an L and, from release 3.0, in a rectangle, with the transpose arrays and engine stage registers placed in bit
slices. The sign-off command
does not trace scan chains, look for unknown outputs after reset or measure the floorplan targets, so the project's
own checks cover them. A clock report is added for use between layout stages. Every check is a make target run from
the repository root, takes under two minutes on four threads but for the hold at the top (about ten), and exits
non-zero on a miss or when it cannot run. ``make signoff`` runs all of them on each outline's final layout beside
its sign-off, and then compares both final DEFs with the recorded ones.

The targets and their limits are listed below.

================  ==========================================  ====================================  ==============
Target            Measures                                    Limit                                 Input
================  ==========================================  ====================================  ==============
scan-check        Flush of all 16 chains in shift mode        Every bit out intact, at its cycle    place.v
reset4            Unknown control outputs after reset         None from cycle 4 of reset on         RTL
utilization       Cell and macro area over the outline        54% (L) or 60.2% (rectangle) at the   every stage
                                                              floorplan, within 1 point
slvt              SLVT share of the standard cells            At most 32%                           latest stage
slices-check      Distance of scripted registers from sites   At most 1 um                          latest stage
clock-report      Clock arrival at registers and macros,      Every clock pin clocked, port         latest stage
                  insertion delay and port-register skew      registers within 30 ps of the mean
spares-check      Spare islands, their ties and reach         Inputs tied, outputs free, every row  latest stage
                                                              position within 20 um of an island
shift-timing      Register data pins with no setup check      None but the spare flops and          latest stage
                  under the shift constraints                 registers with constant data
top-hold          Hold of the routed block at a SoC top       At least 10 ps left at the clock pin  final layout
eq-final          Routed netlist against the RTL              Proved equal, scan enable at 0        final.v
def-compare       Both final DEFs against their records       Equal SHA-256                         final.def
bench             Every bench run, and their time together    BENCH PASS each, at most the 40 s of  RTL
                                                              the design file together
reset-sweep       Resets of 3 to 5 cycles at 256 phases of    No failed assertion, every output     RTL
                  the workload (``make bench-reset-sweep``)   beat right
================  ==========================================  ====================================  ==============

The layout targets read the latest of ``floorplan.def``, ``place.def``, ``spares.def``, ``cts.def``, ``swap.def``,
``route.def``, ``eco.def`` and ``final.def`` in ``build/flow``, or in ``build/flow_rect`` with ``OUTLINE=rect``, whose
outputs go to ``build/checks_rect``. ``LAYOUT=FILE`` measures another DEF, and ``SCAN_NETLIST=FILE`` flushes another netlist.

2 Scan shift
============

The scan chains are described in the specification, section 7.3. The check traces each chain through the netlist
from ``scan_out[i]`` back to ``scan_in[i]``, across scan flops and buffers or inverters only, and takes the chain's
length and inversion parity from the trace. The trace fails when a chain ends anywhere but on its own ``scan_in``
port, or when a scan flop lies on no chain or on two.

The netlist is then simulated in four states from unknown, with the kit's own cell models and the memory models of
the testbench. ``scan_en`` is held
at 1 and the clock runs at 4 ns. Every chain is fed its own pseudo-random sequence for its length plus 128 cycles,
and each bit must leave ``scan_out[i]`` exactly its chain's length in cycles later, inverted when the parity is odd.
At least 64 bits are compared on every chain. Because each chain has its own sequence, a chain that ends on another
chain's port fails even when the lengths agree.

3 Four-state reset
==================

The RTL is simulated in four states, with every register and memory unknown at the start. Reset is applied as the
specification, section 7.1, describes. ``rst_n`` is held low for 16 cycles and then released. The stream inputs are
idle for 400 cycles, one tile of input (the ``restart`` case) is sent, and the run continues until the block reports
idle again after at least 400 more cycles. ``m_axis_tready`` is held high. The data inputs are unknown whenever
``s_axis_tvalid`` is low.

The control outputs below are sampled once a cycle from cycle 4 after ``rst_n`` is first low, when the reset has
passed the three registers of the reset pipeline.

===============  ==================================
Output           Meaning
===============  ==================================
s_axis_tready    Input stream ready
m_axis_tvalid    Output stream valid
m_axis_tlast     Last beat of an output tile
status_error     Sticky error flag
status_idle      Block idle
===============  ==================================

The check fails if any of them is unknown in any sampled cycle, or if the tile is not accepted in full. The log gives
the number of unknown cycles of each output in the reset, idle, burst and tail phases, and the first unknown cycle.

4 Layout measurements
=====================

4.1 Utilization
---------------

Utilization is the area of the standard cells and macros over the area of the outline, taken from the die polygon.
Tap and filler cells are left out, because the floorplan was sized without them. The floorplan must be within one
point of the starting 54% for the L, and of the 60.2% that the rectangle's fixed box gives (specification, section
14.2). Later stages are reported without a limit.

4.2 SLVT share
--------------

The share is the number of SLVT cells over all standard cells, with taps, fillers and macros left out. It must not
exceed 32%, the specification's cap. A cell whose master names no known threshold voltage fails the check. SLVT cells
come only from the flow's swap stage (``flow/swap.tcl``), which stops at the planned 20%, so the check also shows how
much of the plan the layout uses. The check prints the share of each threshold, so it also shows what the RVT stage
(``flow/rvt.tcl``) took.

4.3 Bit slices
--------------

The slicing step of the flow writes the site of every scripted register to ``build/flow/slices.txt``. The check
compares each site with the register's placement point in the DEF and fails when any register is more than 1 um away
or missing from the layout.

4.4 Clock report
----------------

The report gives the minimum, mean and maximum clock arrival, the skew and the largest distance from the mean
arrival, for registers, macro clock pins and port registers. Port registers capture data from any data input or lie in
the fan-in of any output, scan ports included. Spare flops whose clock pins are tied are counted apart and left out.
The report fails when any other register or macro clock pin is reached by no clock, when a clock net of a routed layout has no or partial parasitics, or when a port register arrives more than
30 ps from the insertion delay (``CLOCK_PORT_LIMIT``). The sign-off command judges port registers by a bound of its
own, so the 30 ps of the specification is held here as well.

A routed layout is extracted with the kit's rules, as at sign-off, and each arrival is taken midway between the early
and late arrival. A layout with a tree but no routing uses parasitics estimated from placement. Without a tree the
clock is ideal, every arrival is 0, and the report says so. On the layout of run R04 the report and sign-off agree to
0.1 ps on the insertion delay, the skew and the worst port register (run R06).

4.5 Spare cells
---------------

The spare cells are described in the specification, section 9.4. The check reads the DEF and groups every instance
named ``spare_NN_*`` into island NN. It fails when an island has no scan flop or no tie cell, when a spare input (clock pins included)
is not driven by a tie cell, when a spare output drives anything, or when a tie net of an island drives a pin outside
the spare cells. It then samples every row at 1 um steps and fails when any sample is more than 20 um from the centre
of the nearest island (``SPARE_REACH_UM``). The island list goes to ``build/checks/layout/spares.txt``.

A change in metal only lists the spares that it uses (``--used``, one instance a line). Those are exempt from the tie
and free-output rules and must instead be gates whose output is loaded; every other spare is held to the rules above.

4.6 Worst paths
---------------

``scripts/worst_paths.py`` lists the worst paths of each path group from the timing reports of a sign-off run, setup
at the slow corner and hold at the fast corner in every mode, with start, end and slack, and with an excerpt of each
path when asked. It checks every slack that it reads against the run's ``report.json`` and fails on a report that it
cannot read to the end. The run records take their path tables from it.

4.7 Hold at the top
-------------------

``make top-hold`` times the routed netlist with the flow's final SPEF at FF in both modes, with the mode's constraints
and derates. It first times the block alone, then the block behind a SoC clock buffer at ``clk`` (BUFx4, BUFx12f and
BUFx24 of the kit, input slews of 5 to 80 ps, three clock wires), and reports the worst internal hold slack of each
case and its change from the block alone. It then puts a SoC register on every port, clocked at the mean arrival of
the block's registers, and reports how late and how early the clock at ``clk`` may come before an input or output
path fails hold, with the netlist and, after ``make views``, with the FF timing model. The output side counts the
functional outputs in the func mode and the scan outputs in the shift mode, since the SoC samples each only in its
mode. Each mode's constraints read their period and port budgets from ``TOP_HOLD_BUDGETS_func`` and
``TOP_HOLD_BUDGETS_shift``, which make sets to those of the 1.25 GHz grade and of the shift mode; hold does not depend
on them. The check fails when less than 10 ps of hold is left to the SoC at the clock pin (``TOP_HOLD_MIN``). Before the sweep the flat top
with the block's own clock driver must give the block's own slack. The check fails on a missing input, on any
warning while the parasitics or constraints are read, on a driver with loads but no parasitics, and on a partly
annotated driver.

4.8 Power split
---------------

``make power-split`` splits a sign-off power run (``POWER_DIR``, by default ``build/signoff/saltarello_dnr_1250``) by
the parts of its report, by cell class from its instance table and by unit, with the routed netlist
(``POWER_NETLIST``, by default ``build/flow/final.v``) giving each unnamed cell the unit of the cells that it drives.
The classes must add up to the table's total. The check fails on a missing file, a report without its power figures,
a table whose header differs, a malformed line and a master that fits no class. The rules of the classes and units
are given in run record R20. From release 3.1 the hold buffers take every cell of the hold masters ``HB1xp67`` to
``HB4xp67`` and the flow's ``hold_cell`` names, and the repair buffers the tree stage's memory input buffers.

4.9 Register activity
---------------------

``make register-activity`` ranks the register groups of the same run by the cycles in which they are clocked against
those in which their value changes, with the clock gate behind each flop traced in the routed netlist, and gives the
clock pin power that gating to the load cycles would save. It reads the pin activity that the sign-off run wrote, and
fails on a line of it that does not parse and on a register or gate that has no activity.

4.10 Buffer counts
------------------

``make buffer-counts`` counts the hold buffers, repair buffers, rebuilt logic and port buffers that the repairs named,
and the cells of each threshold voltage, in the DEF of every layout stage in ``FLOW_DIR``, so that the stage which
added a buffer can be told. A second table gives the hold-repair cells (the router's hold buffers and the flow's hold
cells) by master after each stage, with their area from the kit's LEF, so that a resize or removal shows. It fails on
a missing stage file, a file without a component section and a master without a size.

4.11 Hold split
---------------

``make hold-split`` follows every chain of hold-repair cells of the final layout to the pins that it ends on, times
each at FF and SS with the flow's parasitics, and sums the cells by endpoint class (memory pins by memory and pin
group, port registers, flop to flop with gated or ungated capture, scan inputs), stage, master and area, with the
reach of each class (specification, section 15.3). It also gives the worst transition at SS of every memory input,
and fails when one is over the memories' limit of 227 ps, on a table whose header differs or whose line is short, and
on a cell that no stage DEF holds. Both layout checks run in ``make signoff``.

4.12 Shift timing
-----------------

``make shift-timing`` reads the latest layout with the kit's SS libraries and ``constraints/shift.sdc`` and finds every
register data pin that no setup check reaches. A spare flop, whose clock pin is tied, and a register whose data input
is constant may stay untimed, and any other such pin fails the check. On the final L of run R32 it found 8,723 data
pins, 8,528 of them timed, 158 spare flops and 37 registers with constant data. The shift constraints of release 3.1
left 7,909 more untimed there, the registers behind the clock gates.

5 Broken inputs
===============

Each check is seen to fail on a broken copy of its input, made at run time in ``build/checks`` by
``scripts/scan_faults.py``, ``scripts/layout_faults.py`` or a one-line edit. ``make checks-bad`` runs all of them and
passes only when every check fails with its own failure line. ``clock-port-bad`` needs the routed layout and its
parasitics, so it runs with the layout checks of ``make signoff``, as do ``top-hold-bad`` and ``hold-cells-bad``. The inputs are listed below.

==================  ======================  ==============================================================================
Check               Target                  Broken input
==================  ======================  ==============================================================================
scan-check          scan-check-bad          ``cut.v``, the middle scan input of chain 5 tied low
scan-check          scan-check-bad          ``swap.v``, scan inputs of flop 100 of chain 3 and flop 300 of chain 7 exchanged
reset4              reset4-bad              Top level without the reset of ``status_error`` (``sed '/status_error <= 1'b0;/d'``)
utilization         utilization-bad         Floorplan with every x of the outline scaled to 90%
slvt                slvt-bad                Placement with every LVT cell made SLVT
slices-check        slices-check-bad        Placement with the first scripted register moved 2 um east
clock-report        clock-report-bad        Placement with one register taken off the clock net
clock-report        clock-port-bad          Routed layout with the drain's output valid register moved to the clock root
spares-check        spares-check-bad        ``tests/cases/spares/bad.def``, one spare input untied, one spare flop on the
                                            clock net, one spare output loaded and a row 46 um from the nearest island
worst paths         worst-paths-bad         ``tests/cases/worst_paths/truncated``, a setup report cut off inside a path
top-hold            top-hold-bad            ``tests/cases/top_hold/unsorted.sdc``, constraints with a source latency that the
                                            interface top cannot place
power split         power-split-bad         ``tests/cases/power_split``, a table without its header, a table with a short
                                            line, a table with an unknown master and a report without its power section
register activity   register-activity-bad   ``tests/cases/register_activity``, an activity line cut short and an activity
                                            file without one register's output
buffer counts       buffer-counts-bad       ``tests/cases/buffer_counts``, stage files without a component section
hold split          hold-split-bad          ``tests/cases/hold_split``, a cell table with a short header, and a memory input
                                            at 240 ps
hold split          hold-cells-bad          The layout of the spare stage, which holds no hold-repair cell
def-compare         def-compare-bad         ``tests/cases/floorplan_bad.def`` in place of the L's final DEF
shift-timing        shift-timing-bad        ``tests/cases/shift_timing/gates_held.sdc``, the shift constraints of release 3.1,
                                            which leave the clock gates' test enables at 1
reset-sweep         bench-reset-sweep-bad   The three engines with ``tests/cases/lookback_assertions.patch``, assertions
                                            that look back across a reset
==================  ======================  ==============================================================================

The floorplan check of each outline (``make check-floorplan``, part of the flow through placement in the test command)
runs on its own bad case as well: ``tests/cases/floorplan_bad.def`` for the L, and for the rectangle
``tests/cases/floorplan_rect_bad.def``, a box over 28,000 um2, pins on the north and east edges and on the wrong edge,
a macro turned MX and one scan chain of sixteen, each of which must be reported.
