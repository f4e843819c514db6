.. ============================================================
.. r12_spares_hold.rst
.. Spare cells, corner marker and hold margin runs
.. ============================================================

=====================================================
R12 Spare cells, corner marker and hold margin runs
=====================================================

1 Runs
======

Release 1.1 adds spare cells to the base layers, removes the router's marker at the inner corner and leaves the SoC
10 ps of hold at the block's clock pin. R12 is the set of layout runs that settled these. Each started from the
synthesized netlist and placement that release 1.1 keeps (commit 2a3a631) and ran the spare, clock tree, routing,
ECO and finish stages with the settings listed below, at 4 to 8 threads. Tag v1.0 was also rebuilt in the same session, and its flow
gave the figures of release 1.0 again (+8.8 ps of setup and +10.3 ps of hold on the flow's extraction, with one
router violation at finish).

2 Router marker at the inner corner
===================================

The finish stage of release 1.0 reports one ``Lef58EolKeepOut`` marker on M2 from x 141.948 to 141.966 um at
y 88.290 um. The M2 follow-pin rail of VDD between the rows under the notch ends at x 141.948 um, 18 nm short of the
inner corner of the die, and its end-of-line keep-out of 31 nm reaches past the corner into the area outside the die,
which the router treats as an obstruction on every layer. The rail is drawn by the power grid at the floorplan, so
the marker is present from the floorplan on. The routing and ECO stages do not report it, because their checks
cover the routed nets only, and the finish stage's full check after filler placement is the first to see it.

``flow/floorplan.tcl`` now cuts that rail back to its last V1 via, which ends at x 141.932 um, and every layout of
this set finished with 0 router violations. The M1 rail below it keeps its full length and the rows keep their
rail connections.

3 Spare flop clocks
===================

The spare flops were first placed with their clock pins on the clock net, so that the tree would reach them. Against
the same placement with the clock pins tied low, the 158 extra sinks made the tree reach 12 ps later, and the worst
setup slack was lower at every stage.

==========================  =========================  =========================
Figure                      Spare clocks on the tree   Spare clocks tied (G)
                            (A)
==========================  =========================  =========================
Clock sinks                 8,080                      7,922
Clock buffers               761                        659
Latency at the tree         248.0 to 259.1 ps          223.6 to 232.2 ps
Setup WNS after the tree    -1.3 ps                    +2.7 ps
Setup WNS at finish         -9.0 ps                    -1.5 ps
Setup slack at sign-off     not run                    +6.5 ps
==========================  =========================  =========================

The clock pins are therefore tied low like every other spare input. A later change that uses a spare flop joins its
clock pin to a leaf net of the tree (specification, section 9.4).

4 Hold margin
=============

Flat timing at a SoC top with its own clock driver at ``clk`` was measured with ``scripts/top_hold.tcl`` (integration
notes, section 4.3). The internal hold slack did not change with the driver, its slew or the clock wire, so the hold
left to the SoC at the clock pin is the block's own sign-off hold slack. With the spare cells and the old margins it
was +8.7 ps, under the 10 ps that the SoC is to be left, so the hold repair margins were raised.

=====  =================  ==========  ==========  ==========  ============  ===========  ===========
Run    Hold margins (ps)  Setup,      Hold,       Cells       Hold buffers  Setup,       Hold,
       tree, routes, ECO  finish      finish                                sign-off     sign-off
=====  =================  ==========  ==========  ==========  ============  ===========  ===========
G2     10, 10, 5          +0.1 ps     +10.9 ps    53,774      3,007         +7.6 ps      +8.7 ps
G      13, 13, 13         -1.5 ps     +14.1 ps    55,381      4,661         +6.5 ps      +11.6 ps
J1     13, 16, 10         -1.4 ps     +14.6 ps    55,279      4,559         +6.7 ps      +11.8 ps
J2     16, 16, 12         +0.9 ps     +15.5 ps    55,937      5,170         +8.3 ps      +14.4 ps
=====  =================  ==========  ==========  ==========  ============  ===========  ===========

Setup and hold at finish are the flow's own figures, and the sign-off figures come from ``signoff run --only slack``
on each layout. Cells are the placed cells without taps and fillers, and hold buffers are those that the three
repairs inserted. J2 was taken. Against G2 it costs 2,163 cells and leaves setup at SS within the run-to-run spread of
these layouts.

Three other runs tried to win back setup slack and did not. Islands kept clear of the whole bit-slice regions (G3)
gave -6.2 ps at finish and left a row position 27 um from an island. A setup margin of 20 ps at the tree (H1) and a
higher price of area for period in every repair (H2) gave -8.2 and -8.3 ps. Raising the hold margin of the ECO stage
to that of routing (A, B, H1, H2) made it insert 1,400 to 1,500 hold buffers into the routed layout, which then lost
setup slack in the reroute, so the ECO stage keeps a lower margin.

5 Whole sign-off of the spare layout
====================================

A fresh clone of commit 2a3a631, whose layout is J2, ran the whole sign-off with ``--record``. It ended SIGNOFF FAIL
with 19 checks passed and 8 failed, all for one cause.

.. code-block:: text

   fail SS: 79 of 58618 loaded nets have no or partial parasitics (unrouted or open?): spare_00_tie_lo, ...
   error run: yosys exited with 1: .../final.v:226808: ERROR: Cannot add cell `\spare_00_tie_lo' because a signal
   with the same name was already created at .../final.v:58405.7-58405.22!
   SIGNOFF FAIL saltarello_dnr (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics

The spare stage had named each island's tie net after its tie cell. The netlist reader of the equivalence, structure,
crossing, power and gate-level checks refuses a cell and a net of the same name, and the timer read the net's
parasitic nodes as pins of the cell and dropped them. The nets were renamed ``spare_NN_tied_low`` (commit f2b2852),
which changes nothing else in the final DEF. A fresh clone of commit 7b5dfd1 then ran the whole sign-off with
``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  gatesim      22 of 22 items passed, 909 s
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

6 Not checked
=============

Only the slack check of sign-off ran on the layouts of sections 3 and 4. Those runs were made from working copies,
not from commits, and their layouts are not kept. The worst setup path varies by several picoseconds from one layout
to the next with no change of the design, and these runs do not separate that spread from the effect of each
setting. The views and the own layout checks did not run on the layouts of section 5.
