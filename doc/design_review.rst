.. ============================================================
.. design_review.rst
.. Review findings and the tests that cover them
.. ============================================================

=======================================
Saltarello-DNR design review findings
=======================================

1 Plan review
=============

The architecture plan was reviewed before design work by engineers who had no part in it. Each finding below gives
the failing case, its severity, the fix that the design carries, and the test or run that covers it. A test named here
is a run of the top-level testbench (``+test=NAME``) unless another check is named.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last tile of a luma stripe carries grid 1 to 3 block column 3 into columns 0 to 5 of the next stripe's
       first tile, which also computes its own block column -1. Columns 0 and 1 collect seven contributions and the
       weighted sum overflows.
     - Serious
     - The block token marks the last tile of a stripe and the blend drops its columns 32 to 37.
     - ``edges``: two stripes whose right-edge padding differs from the next stripe's left edge, compared sample by
       sample.
   * - R2
     - A reset in mid-tile leaves partial sums of two tiles in the blend memories, and power-up leaves random words,
       so the first tiles after reset divide stale sums.
     - Serious
     - After reset the blend clears all 256 words of both memories in parallel, and issue waits until the clear is
       done.
     - ``reset_mid``, and gate-level runs from random starts (sign-off ``gatesim``).
   * - R3
     - Block 75 of tile T is thresholded while tile T+1 issues, and T drains while T+1 runs. One register set applied at
       T+1's start gives T's late blocks and its drain the new weights, geometry or bypass.
     - Serious
     - Each tile takes its own configuration set when its record packet starts. The block token carries the set to
       the later units. A packet cut short leaves the old set in force.
     - ``config_switch``: weights and bypass changed between consecutive tiles and one packet cut short.
   * - R4
     - A clock gate enabled only by a valid bit that is 0 in reset gives its flops no edge, so the drain keeps old
       pointers while the rest restarts.
     - Serious
     - Every gate is enabled by its registered enable or the internal reset.
     - ``reset_idle``, the four-state reset simulation, gate-level runs from random starts.
   * - R5
     - With ready reset only by the third reset stage, a beat offered in the cycle in which reset reaches the logic
       completes its handshake and is lost.
     - Serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by every stage of the reset pipeline.
     - ``reset_mid``: a beat offered in every cycle around assertion and release, no handshake while in reset, an
       access in the first cycle after it.
   * - R6
     - With three-stage engines, cube word (frame 3, column 0) is written at cycle 36 or later, while a temporal stage
       starting at cycle 32 reads it at cycle 35 and gets the data of block n-2.
     - Serious
     - Fixed cube schedule with the temporal stage reading from cycle 40 of each block, safe for writes landing from
       cycle 22 to 42.
     - The bit-exact bench on every block, and an assertion in ``dnr_cube`` on read and write order.
   * - R7
     - With weights round(64 / count) limited to 1 to 63, every count from 43 to 256 gets weight 1, so textured blocks
       average plainly.
     - Serious
     - The inverse output is saturated to 12 bits, the weight is round(256 / count) limited to 1 to 255, and each
       sample field holds a 22-bit weighted sum and a 10-bit weight sum.
     - ``tests/test_model.py`` over every count 1 to 256, and ``textured`` with counts above 43.
   * - R8
     - At 7,000 um2 of cells the lower arm is 87.2 um, which leaves 3.2 um above an 84 um blend memory.
     - Serious
     - The outline is sized with scan flops and hold buffers counted, and the lower arm is at least 88 um.
     - The floorplan check in CI fails on a lower arm under 88 um.
   * - R9
     - The plan allowed 80 ps for clock to output and setup. The kit's scan flop at the slow corner and OCV on the
       clock branches leave 695 ps of logic, not 744.
     - Serious
     - The budget uses the kit's figures, and the engines and transpose selects are pipelined against about 690 ps.
     - Placed timing at the slow corner with scan flops, clock gates, OCV and uncertainty, then sign-off.
   * - R10
     - The need of 0.335 counts padded tiles, while 0.421 is a mid-stripe rate and a frame averages 0.417.
     - Minor
     - Both bases are stated, and the workload counts emitted samples over a window that includes a stripe start.
     - ``workload``: ``FIGURE samples_per_cycle`` against the goal of 0.335.
   * - R11
     - The macro views are typical only. A read may take about 305 ps at the slow corner, not the 240 ps that a 10%
       derate gives.
     - Minor
     - The macro arcs take the kit's own corner spread, 1.53 late and 0.69 early (specification, section 11), so a
       read is timed at 334 ps at SS, and no macro is clocked after the registers. Figures resting on the macro
       models are marked as estimates.
     - Worst macro-launched and macro-captured paths at SS and FF after routing (``scripts/macro_paths.tcl``).
   * - R12
     - The macros keep 50 ps of hold at the fast corner, so their 1,190 input pins may need about 2,400 hold buffers.
     - Minor
     - The cell count, the area estimate and the channel widths carry them.
     - Fast-corner hold at sign-off and the placed cell count.

2 Findings of the second review
===============================

A second reading of the plan against the requirements gave the cases below. Each is entered with its outcome.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the packet order left open, a sender that sends a tile's samples before its motion records can fill the
       window ring with groups that the tile's first block column still needs, while that block column waits for
       records behind the blocked samples. ``s_axis_tready`` then stays low for ever.
     - Serious
     - One order for each tile: configuration if any, motion records, then the sample groups not yet sent (interface
       specification, section 2.5).
     - Every run follows the order, and the testbench asserts it on its stimulus.
   * - S2
     - A drain that loads its configuration when the tile's first beat reaches it can take the next tile's geometry or
       bypass, because output back-pressure delays it past later loads.
     - Serious
     - The configuration travels with each block in its token, and the drain keeps the flags of each resident tile,
       written when the tile's first block reaches the blend.
     - ``config_switch`` under ``backpressure``-style output stalls.
   * - S3
     - Bypass was only stored. The transforms return a pattern of the basis row 83, 36 about 0.17% low, so samples
       change by one code even in bypass.
     - Serious
     - Bypass is an exact copy. The three spatial engines and the temporal stage pass current-frame values unchanged,
       and the weight is 1 on every grid.
     - ``config_switch`` compares bypass tiles with their input, and ``tests/test_model.py`` checks bypass in the
       model.
   * - S4
     - The plan stated that the 1 to 256 counts map onto 255 weight values. That figure was an arithmetic error:
       ``round(256 / n)`` limited to 1 to 255 takes only 31 values, and every count from 171 to 256 gets weight 1.
     - Minor
     - The figure is withdrawn and corrected to 31 values. The weight function stands as the specification gives it,
       and counts of 44 to 170 keep weights of 2 to 6, which is the gain that R7 asked for.
     - ``tests/test_model.py`` checks the table as specified: the rounded reciprocal, 31 values, monotone, and weight
       1 from a count of 171. The expected failure on 255 values was retired with the corrected figure.

3 Review of the release 1.2 change
==================================

The plan of the release 1.2 change (clear of ``status_error``, in metal only on the base layers of release 1.1) was
reviewed before the change was written. Each finding is entered with its failing case and outcome.

.. list-table:: Findings of the release 1.2 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A sender that fills the bits outside the fields at random clears errors that it should not. The case
       generator filled bits 32 and up of a configuration's second beat at random, and in the release 1.1 case
       ``config_switch`` the packet after the one cut short has bit 32 at 1, so under release 1.2 it hides the error.
     - Serious
     - The bit is a field from release 1.2 on, and a sender drives it to 0 except to clear (interface specification,
       section 2.4, and the integration notes). The case generator no longer fills it, and ``config_switch`` keeps
       its error.
     - ``+test=clear_error`` (a clear after each kind of error, a configuration with the bit at 0 after an error) and
       ``+test=config_switch`` on the patched cases, in the change's sign-off of run R15. The unpatched
       ``config_switch`` case is the failing case above.
   * - C2
     - A spare flop stitched into a scan chain changes the scan ports: the chain grows by one, its end-to-end
       inversion flips, the SoC's patterns for that chain no longer match, and a new shift-mode hold endpoint
       appears at the next flop.
     - Serious
     - The bit is bit 32 of the second beat, which is at the configuration input in the commit cycle, so the change
       needs no register, no clock leaf and no chain change. No spare flop is used.
     - Scan flush and chain trace of the changed netlist, whose chain list equals that of release 1.1 (run R15).
   * - C3
     - Two own checks fail on the changed layout by construction: the spare-cell check requires every spare input
       tied and every output free, and the chain trace rejects a spare flop on a chain.
     - Minor
     - The change script writes the list of spare cells that it uses. The spare-cell check exempts exactly those and
       holds every other spare to the rules of release 1.1.
     - The spare-cell check on the changed layout, and the same check seen to fail when the list leaves out one
       used cell (run R15).
   * - C4
     - The router may reroute nets that the change did not touch (a pin-access stop on untouched nets, or moved
       neighbours), while the worst setup path of release 1.1 has only 8.3 ps, within the spread from one layout to
       the next. The frozen checks keep no wires and no target bounds the rerouted nets.
     - Serious
     - Only the touched nets are routed, with every other wire held as an obstruction, and their wiring is put into
       the layout of release 1.1. The change's sign-off has a goal on ``nets_rerouted`` at the number of nets that
       the change touches.
     - The change's sign-off of run R15: ``frozen`` passed, 0 cells added, removed, moved or resized, and 7 nets
       rerouted against a goal of 7.

4 Review of the 1.25 GHz speed grade
====================================

The plan of release 2.0 (the block closed at 800 ps in the same outline, signed off at 1.25 GHz and 1.125 GHz from one
layout) was reviewed against the requirements, the rest of the plan, the design of release 1.2 and its run records
before any RTL was changed. Each finding is entered with its failing case and outcome. The placed run R18 and the
release run R19 are described in ``runs/``.

.. list-table:: Findings of the release 2.0 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The blend memories' read-modify-write is the worst macro path: 458 ps after the derated read at 889 ps, about
       74 ps short at 800 ps. Another stage breaks the bank schedule, because a row of three words (grids 2 and 6, 40
       of the 76 blocks of a tile) keeps its bank busy in all four phases of its slot, so a delayed write of word C
       meets the next row's read of A and B on one single-port macro.
     - High
     - Retimed, not deepened. The read words are registered at the macro outputs, and the adds lie between that
       register and the write-data pins. Phases and bank schedule are unchanged.
     - The trial R16 (blend group -58.3 ps at placement) against R18 (every group positive, the blend memories'
       write-data pins at +43.4 ps); the locked testbench bit-exact; the assertion in ``dnr_blend`` that no bank is
       read and written in one cycle, seen to fire with the write moved a cycle.
   * - D2
     - A capture register ahead of the input skid buffer adds a cycle to every beat, and the testbench checks the
       edges exactly: ``status_idle`` would fall at edge 2 instead of 1, and ``status_error`` would rise a cycle late
       after a reserved packet and fall at edge 10 instead of 9 in the clear sequence.
     - Medium
     - No input latency is added. ``s_axis_tvalid`` reaches only the two occupancy flops through the reset gate; the
       head and spare registers load whenever they have room, through selects driven by those flops and the units'
       ready terms.
     - The locked testbench unchanged (``edges``, ``clear_error``, ``malformed``); the placed run R18, with
       ``s_axis_tvalid`` at +192.3 ps and the input group at +38.1 ps with ideal clocks (+29.6 ps in R16); the
       assertion in ``dnr_in_port`` that a held head beat stays until it leaves.
   * - D3
     - The plan let floorplan utilization rise to 57%, while the floorplan check in CI holds it at the specification's
       54 +- 1%. Release 1.2 is at 53.3% of the 31,083 um2 L; a thousand new flops and 5% more logic give 55.1%.
     - Medium
     - The target stays 54 +- 1%. The new registers and logic are budgeted unit by unit within about 500 um2 (forward
       engines 220, temporal stage and inverse engine 180, blend and drain 80, input port 20), and the drain and blend
       were retimed rather than deepened where they ran over.
     - The floorplan check and ``make utilization`` in CI: 54.2% at the floorplan in R18 and R19.
   * - D4
     - The slicing script placed the column engine's stage registers at 10 words a row from y 38.34 um. With one more
       stage its words take three rows a bit, which puts the top bits above the rows that end under the window memory
       at 74.1 um, and the script stops.
     - Medium
     - The column group is placed at 14 words a row (x 70.5 to 103.2 um, below the cube memories), the row group at 11.
     - The slicing stage of R18 and R19 (41 column words, highest register at y 72.36 um) and the displacement check
       after routing (0.000 um).
   * - D5
     - ``m_axis_tready`` still enables the registers of the drain's output buffer, because ``m_axis_tdata`` must hold
       while ``m_axis_tvalid`` is 0.
     - Minor
     - It is the one input port that enables registers, with about 345 ps budgeted inside the block for its buffer
       tree.
     - R18: 303 ps inside the block over 7 cells, +38.1 ps with ideal clocks. In the sign-off of R19 these paths
       are the worst at 889 ps (+84.1 ps) and pass at 800 ps, where the worst path (+21.8 ps) is a blend one.
   * - D6
     - The inverse engine's token register, loaded four cycles after column 7, and the cube window must follow the
       engines' depths, or a deeper engine reads a cube word before its write.
     - Minor
     - ``dnr_pkg`` derives ``W``, ``S``, the inverse row timing and the token delay from the depths, elaboration stops
       when ``S`` leaves ``W + 21 < S < W + 43``, and ``dnr_cube`` asserts the read and write order.
     - The locked testbench; the cube assertions seen to fire with ``S = W + 21`` and with ``S = W + 43``.

5 Review of the power recovery
==============================

The plan of release 2.1 (power taken out of the block at both grades, same function, outline, pins, macros, grid and
scan structure) was reviewed against the requirements, the rest of the plan, the design of release 2.0 and its run
records before any change. Each finding is entered with its failing case and outcome, and the points found while the
release was built follow it. The runs R20 to R24 are described in ``runs/``.

.. list-table:: Findings of the release 2.1 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A first target of 89.0 mW rested almost wholly on the clock tree: gating about 500 flops saves about 0.6 mW,
       the hold margins about 0.07 mW, and the repair buffers had no named cause, which left 2.3 mW, 41% of the clock
       network, to a rebuilt tree whose pin load no rebuild removes.
     - High
     - The target is 90.0 mW, budgeted by lever, with LVT cells that have slack swapped to RVT as a further lever,
       and each lever measured on a routed trial with sign-off's power check before it is kept (specification,
       section 13.1).
     - R20 (baseline split), R21, R22 and R23 (one lever each), R24 (release, 89.3 mW).
   * - E2
     - A gate enabled by a registered commit loads the configuration at edge t + 2 instead of t + 1, while a record
       packet whose first beat follows at t + 1 copies bypass and weights at edge t + 2, so that tile runs with the
       old set.
     - High
     - No register changes its load cycle. Each gate's enable is the register's own load term (or a wider term with
       the register's condition kept behind the gate) ORed with the internal reset, with ``scan_en`` as test enable
       (specification, section 7.2).
     - The locked testbench (its configuration switch runs), the port traces of all 12 runs against release 2.0
       cycle for cycle, the four-state runs, the reset run and the equivalence proof of the routed netlist against
       the RTL. A proof of the gated RTL against that of release 2.0 (``make eq-freeze FREEZE_COMMIT=e6deda1``) ended
       not equivalent: the equivalence tool pairs registers and compares their next states, 308 registers had no
       partner (the drain's assembly and the configuration's slot copies were split by gate) and 349 points differed,
       the first at the drain's output register, which now loads only when clocked and whose unused contents differ.
       No sequential proof was made, so this stays a listed miss, covered by the port traces.
   * - E3
     - A leaner tree clocks the registers later but not the macros, which were fed two levels above the leaves, and
       the walk that found the feed stopped at clock gates, so the worst path, into a blend memory, would lose about
       24 ps.
     - High
     - Each macro's feed is chosen by clock arrival at 5 ps ahead of the registers' mean, the walk counts depth
       through the gates, leaves are sized for 45 ps at the slow corner, and the tree was kept only after the trial
       on the release 2.0 placement (specification, section 13.3).
     - R21: the group captured at the macros, the worst at 800 ps, at +9.1 ps; R24 as released.
   * - E4
     - A looser skew bound and lower hold margins bring hold buffers back, and the margins were set for the 10 ps
       left to the SoC.
     - Medium
     - The margins (16, 16 and 12 ps) and the 20 ps bound stay.
     - R21 (69 more hold buffers, 0.12 mW, against 1.07 mW saved in the tree), the hold-at-the-top check of R24.
   * - E5
     - The scan chains are stitched before the tree exists, so which hops need hold buffers is not known then, and
       removing every other hold buffer gives at most about 0.4 mW.
     - Medium
     - The chains' order is not a lever in this release.
     - The chain trace and the shift simulation of R24.
   * - E6
     - The plan took the 1.2 mW of leakage for the cells' and every cell for LVT. Release 2.0 was 52.6% RVT, and the
       macros leaked 1.160 mW of the 1.198 mW.
     - Minor
     - The RVT stage is kept for the cells' internal power, about 5% lower in RVT (specification, section 13.4).
     - R20 (leakage by class), R22.
   * - E7
     - With the full entry terms in its enable, ``s_axis_tvalid`` passed three gates and a wire to the input buffer's
       head gate, whose clock leads the registers' mean by 149 ps, and missed 800 ps by 12 ps at the tree stage.
     - Minor
     - The input buffer's gates are enabled by the port valid alone (or the spare's move, or reset), with each
       register's entry term behind its gate.
     - R22 (layouts P and P2), the port traces against release 2.0.
   * - E8
     - The gated branches and the RVT flops cost hold buffers: 7,010 in R23 against 5,354 in release 2.0 (+0.34 mW).
     - Minor
     - Left as is, since the gates save more than twice that. Gating within the tree's hold budget was not tried.
     - R23 stage counts (``make buffer-counts``).
   * - E9
     - The sequencer's rule that a tile's first block waits until its slot has been drained was covered by no run:
       with the term removed every run passed.
     - Minor
     - The case ``slot_reuse`` (six one-tile stripes) with long output stalls makes the term bind, and the run fails
       with the term removed. The catch depends on the seed's stalls (tests, section 2).
     - ``make bench-slot-rule`` in the test command.
   * - E10
     - ``INVERSE_DEPTH`` was not checked against the inverse engine, and the two saturations dropped from the
       temporal stage rested on a range argument alone.
     - Minor
     - The engine checks its depth against the constant at elaboration and by property; the temporal sums carry
       range assertions, and the bound is derived in the specification, section 2.1.
     - The fire checks of tests, section 3 (``tools/fire_inverse_depth.sh``, ``tools/fire_temporal_range.sh``).

6 Review of the rectangular derivative
======================================

The plan of release 3.0 (the rectangular derivative of specification section 14, with the L of release 2.1
unchanged) was reviewed against the requirements, the rest of the plan, the design of release 2.1 and its run records
before any layout. The nine macros were found to fit the box, the split of the sign-off configurations was found
possible, and no worst path group of release 2.1 was shown to fail in the rectangle. Each finding is entered with its
failing case and outcome, and the points found while the release was built follow it. The runs from R25 on are
described in ``runs/``.

.. list-table:: Findings of the release 3.0 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan said the L does not change, yet let a shared-stage change justified for both outlines, or an RTL
       change made for the derivative, reach the L. The spare stage and the floorplan check accepted only an L, and
       the RTL and synthesis are shared, so the L's final DEF, views, clock windows (27.5 and 60.6 ps) and hold left
       to the SoC (15.11 ps) could change under the four-pipe SoC.
     - High
     - Every shared edit must leave the L's final DEF equal to that of release 2.1, and ``make signoff`` compares it
       with the SHA-256 in ``flow/l/final_def.sha256``. A shared change that cannot is not made. An RTL change for
       the derivative would be a patch applied by make to a copy that only the derivative's synthesis reads; none was
       needed (specification, section 14.6).
     - ``make def-compare`` in ``make signoff``, and ``make def-compare-bad`` (another DEF fails) in the test
       command. R25: the L built with the shared scripts, and a build of commit fd765ee (``make def-reference``),
       both gave the SHA-256 that begins 754e102c2a0e.
   * - F2
     - The box was to be derived at 60% from the netlist of release 2.1, which gives 28,078 to 28,605 um2, all over
       the locked 28,000 um2.
     - Medium
     - The box is fixed by the limit at 506 rows by 3,795 sites (204.93 x 136.62 um, 27,998 um2), and the utilization
       that follows, 60.2% by the floorplan check, is the target within one point (specification, section 14.2).
     - The rectangle's floorplan check in the test command (60.1% in R25), and ``die_area_um2`` at most 28,000 in
       its sign-off (27,998 um2).
   * - F3
     - The L's bump rule over a 136.62 um box leaves 14 pads a rail instead of 17 and no pad row near the north-edge
       memories, so each pad carries about a fifth more current.
     - Minor
     - The four pad rows stand 32 um apart from 12.6 um below the north edge, so every memory has a pad row within
       32 um, and the drop is measured on the first floorplan's layout, not scaled from the L (specification,
       section 14.4).
     - R25: 2.14% on VDD and 2.16% on VSS, against the 3% limit and the L's 1.65% and 1.55%.
   * - F4
     - The floorplan check's outline, utilization (54 +- 1%) and placed-density (62%) bounds are the L's.
     - Minor
     - The check takes each outline's own values: the rectangle's box, 60.2 +- 1% at the floorplan and 63% placed,
       and its pin edges, with a bad case of its own.
     - ``make OUTLINE=rect check-floorplan`` in the test command: R25 passes at 60.1% and 61.0%, and
       ``tests/cases/floorplan_rect_bad.def`` fails with each of its faults.
   * - F5
     - The two forward lanes of bit slices, about 34 um high each, do not both fit the 50.6 um under the window
       memories.
     - Minor
     - The forward lane takes that strip, and the inverse lane stands above the blend memories with 10 and 13 words a
       row, 55.1 um wide in the 61.3 um there (specification, section 14.3).
     - The slice check after routing (0.000 um in R25).
   * - F6
     - Found while the release was built. The spare stage found the L's inner corner as the one outline vertex
       inside the box and assumed an L.
     - Minor
     - Where the outline has no inner corner, the stage takes the whole box, which leaves the L's islands as they
       were. At the L's 17 um pitch the rectangle got 65 islands, 1.44% of its routed cell area, under the rule, so
       the pitch is a setting of each outline, 16 um for the rectangle.
     - R25 (65 islands), R26: 78 islands, 1.71% of the routed cell area, every row position within 14.2 um; the
       L's final DEF unchanged.
   * - F7
     - Found while the release was built. In R25 the rectangle's registers latest on the tree, at the north edge,
       arrived about 50 ps after the mean at SS (register skew 57.6 ps against the L's 31.6 ps). With the timing
       model the SoC registers are clocked midway between the earliest and latest block registers, so the output
       side's hold window at FF was 10.99 ps, against 26.4 ps with the netlist. With the spare islands of F6 the
       tree builder made another tree, whose skew is 27.9 ps.
     - Minor
     - The tree settings were not changed, since they are shared with the L. The released tree leaves 14.59 ps to
       the SoC, limited by internal hold, and 26.55 ps of early window with the model. How much a small change of
       placement moves the tree is a weakness of the flow, which later runs must watch.
     - ``make OUTLINE=rect top-hold`` in R25, R26 and the release run R27.
   * - F8
     - From the release 2.1 review (E2). The gated RTL was not proved equal to that of release 2.0: the equivalence
       tool pairs registers, and 308 had no partner.
     - High
     - Each of the seven units that release 2.1 changed is proved against its release 2.0 version at its ports,
       sequentially from reset, with its outputs compared in the cycles in which they are used and the clock gates
       read from their RTL. All seven are proved, six by ``pdr`` or k-induction and the temporal stage by induction
       one check at a time with lemmas on release 2.0's schedule. The bounded checks stop short of their full depth
       on four units, and scan shift is not covered, so the port traces against release 2.0 stay.
     - ``make unit-proofs`` (``tests/formal/README.rst``), and ``make unit-proofs-bad``, whose configuration unit
       with its commit gate one cycle late fails in cycle 3.
   * - F9
     - From the release 2.1 review (E9). The slot rule test caught its mutant only through where seed 46's stalls
       fell.
     - Minor
     - A directed output stall, keyed on the port handshakes, holds each tile's output until the tile two after it
       is ready to issue its first block, so that the term binds whatever the seed. It plays the case
       ``slot_reuse`` only.
     - ``make bench-slot-stall`` (seeds 1, 2, 3, 46 and 100 pass, the term binding 4,958 to 17,401 cycles) and
       ``make bench-slot-rule`` (the sequencer without the term fails all five), both in the test command.
   * - F10
     - The range comment above the temporal stage's sum checks cites the specification's section 6.3 for the bound,
       which is derived in section 2.1, and section 6 has no subsections.
     - Minor
     - The comment cites section 2.1 from release 3.1. The change is a comment only, and the netlist is proved
       equal to the RTL as before.
     - Release 3.1: ``rtl/dnr_temporal.sv``, and eq-final in the release run R30.
   * - F11
     - The comment on the macro read paths in the placement stage gives a budget of 305 ps of read time, from the
       first macro derate, where section 11 of the specification now derates the read to 334 ps.
     - Minor
     - The comment gives the derated read of 334 ps from release 3.1. The paths are timed with the derate of the
       constraints, not with the comment's figure, and the placement of both outlines is unchanged by it.
     - Release 3.1: ``flow/place.tcl``; the placement DEF of both outlines equal before and after (R29).
   * - F12
     - Three tables of the testbench document (the runs, the survivors and the mutant draws of R04) wrap their first
       cells onto a second line, so that seven wrapped lines render as rows of their own with empty cells.
     - Minor
     - The testbench document is no longer locked from release 3.1, and the three tables render one row for each
       entry: the runs table is wider, and the other two are list tables. Bench and models stay locked.
     - Release 3.1: ``tb/README.rst`` passes docutils with no warning, and no rendered row has an empty cell.

7 Review of the hold repair with hold cells
===========================================

The plan of release 3.1 (specification, section 15) was reviewed against the requirements, the rest of the plan, the
flow and own scripts of release 3.0, its run records and the kit's Liberty before any trial. The router's resizer was
read from the open-source resizer whose commands the flow uses, and its behaviour was confirmed on the trials. Power
was found to gain, since ``HB4xp67`` in RVT switches 0.27 fJ a transition pair against 0.48 fJ for ``BUFx2`` and
leaks 40 pW against 136 pW. The findings G1 to G5 are entered first, then the lesser points of the review (G6 to
G10) and the points found while the release was built (G11 to G14). The runs R28 to R30 are described in ``runs/``.

.. list-table:: Findings of the release 3.1 review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan compared ``HB4xp67`` with ``BUFx2`` on rise delay at each table's first load point and claimed equal
       setup cost. At a blend write pin (6.7 fF), on the slower edge, four ``BUFx2`` give 60.6 ps at FF for 130.8 ps
       at SS, one ``HB4xp67`` 67.1 for 157.8 ps. A repair call takes one cell for the whole call, so at
       ``u_blend0`` ``wd_in[21]`` (+9.6 ps at 800 ps) the swap would cost about 28 ps of setup, or leave the pin
       about 40 ps short of hold.
     - High
     - Hold cells are placed by the flow's own script, endpoint by endpoint, sized by the delay needed, and only
       where the endpoint keeps 50 ps of setup slack at SS (specification, section 15.2). The blend write pins take
       them only where that holds; the rest keep ``BUFx2`` chains.
     - R29: setup at 800 ps +8.1 ps in the L and +9.2 ps in the rectangle; the release run R30.
   * - G2
     - The routing and ECO stages run a setup and design-rule repair before their hold repair. A resize or removal
       of one hold cell takes 42 to 49 ps of hold off its endpoint, which the next hold repair cannot restore on a
       setup-critical pin.
     - High
     - The hold cells are marked don't-touch after placement, and the SLVT swap skips them too. ``make
       buffer-counts`` gives the hold-repair cells by master after every stage.
     - R29 and R30: the counts of every hold-cell master equal from the tree stage to the final layout.
   * - G3
     - 2,302 of the L's hold buffers (2,167 in the rectangle) came after routing. With one ``HB4xp67`` as the only
       cell, an endpoint at +9 ps after routing with 60 ps of setup slack could not take the 110 ps of setup that the
       cell costs.
     - Medium
     - The route and ECO stages top up with the set-up's list. The trial is judged on sign-off hold after the ECO
       stage. G12 removes most of the later cells at their cause.
     - R29: sign-off hold at FF 10.8 ps (L) and 12.9 ps (rectangle); ``make top-hold`` in R30.
   * - G4
     - The memories' Liberty limits their inputs to 227 ps. A hold cell midway between driver and a far memory pin
       could break it, or be replaced by the ECO stage's design-rule repair with 44 to 49 ps of hold lost.
     - Medium
     - Each hold cell stands at its endpoint pin. The worst transition at a memory input after routing is a target,
       and ``make hold-split`` fails above the limit. G13 found that release 3.0 was already over it.
     - R29 and R30: the worst memory input at SS after routing, 176.0 ps (L) and 190.4 ps (rectangle).
   * - G5
     - The area target (25% less) did not follow from the plan's own estimate, and the count target (60%) assumed
       that every endpoint gains.
     - Medium
     - Floors of 75% of the count and 85% of the area of release 3.0, with what each endpoint class can reach
       derived from the split (specification, section 15.3).
     - R28 (the split) and the release record R30, which compares each class with it.
   * - G6
     - The hold target read "more than" 10 ps, but the block's hold slack is the hold left to the SoC.
     - Minor
     - The target reads at least 10 ps.
     - Specification, section 15.3.
   * - G7
     - The plan said that a memory pin takes four or five buffers, where the tree stage of release 2.0 placed 3,435
       hold buffers in all.
     - Minor
     - The split counts them: 784 of the L's 1,190 memory pins had a hold-repair cell in release 3.0, with 1.8
       cells each at the blend write pins and 2.4 at the others.
     - R28.
   * - G8
     - The power split classified hold cells by their name and knew no hold-cell master, and the buffer counts had
       no area.
     - Minor
     - The power split takes any ``HB`` master and the flow's ``hold_cell`` names as hold cells, and the buffer
       counts give the hold-repair cells by master with their area.
     - ``make power-split-bad`` and ``make buffer-counts-bad`` in the test command; R30.
   * - G9
     - The DEF comparison of release 3.0 and its bad case were wired to release 2.1's DEF.
     - Minor
     - ``make def-record`` writes the SHA-256 of each outline's final DEF to ``flow/l/final_def.sha256`` and
       ``flow/rect/final_def.sha256``, and ``make def-compare`` checks both.
     - ``make def-compare`` in ``make signoff`` (R30, a second build of the records), and ``make def-compare-bad``
       in the test command.
   * - G10
     - An SLVT swap of one hold cell takes 17 ps from its endpoint, more than the 16 ps margin, as a swapped
       ``BUFx2`` chain does in proportion.
     - Minor
     - The SLVT swap leaves the hold cells alone (G2). Buffers of the hold repair may still be swapped; the
       following stages repair what that takes.
     - R29: the first trial stopped in the swap stage on a don't-touch hold cell before the swap skipped them.
   * - G11
     - Found while the release was built. The plan's areas of release 3.0 (512 and 451 um2) counted every cell as a
       ``BUFx2``. The LEF areas are 555.1 and 490.3 um2, since 1,512 and 1,378 of the cells are ``BUFx4``.
     - Minor
     - The targets of 435 and 383 um2 are kept as set, and are tighter than 85% of the measured areas.
     - R28; specification, section 15.3.
   * - G12
     - Found while the release was built. The ECO stage of release 3.0 added 1,316 buffers in the L and 1,130 in
       the rectangle, with one endpoint in each under its 12 ps margin: the router's hold repair pads endpoints that
       meet the margin, for coupling and variation that the margins already carry. The count target was out of
       reach without this: release 3.0 had 5,292 endpoints with a hold-repair cell in the L.
     - Medium
     - The ECO stage repairs only the endpoints under its margin. The margins are unchanged.
     - R29: no cell added by the ECO stage, sign-off hold 10.8 ps (L) and 12.9 ps (rectangle); ``make top-hold``
       in R30.
   * - G13
     - Found while the release was built. The window memories' write-data nets, each of which reaches four
       memories, came to 305 ps at SS in the L of release 3.0 and 328 ps in the rectangle, over the macros' 227 ps,
       with no hold cell on them. The design-rule repair does not take the memories' default limit, and the
       sign-off's electrical check of release 3.0 names no memory pin among its worst; whether it applies that limit
       was not settled from its reports.
     - Medium
     - The tree stage gives each net whose memory pins come over 180 ps a ``BUFx8`` at the middle of those pins (123
       nets in each outline), and ``make hold-split`` fails a memory input over its limit.
     - R29 and R30: 176.0 ps (L) and 190.4 ps (rectangle); ``make hold-split-bad`` in the test command.
   * - G14
     - Found while the release was built. The 1,656 buffers that the clock gates of release 2.1 added were thought to
       come from gated branches clocked later than ungated ones.
     - Minor
     - The split puts most of the hold repair at the scan links, and the tree is not their cause: in the L of
       release 3.0, 91% of the 8,541 links within 60 ps of a hold miss have launch and capture clocks within 5 ps,
       median 0.0 ps. The tree was not changed, since no trial could show fewer cells from it.
     - R28.
