.. ============================================================
.. r29_hold_cells_trials.rst
.. Hold-cell trials on the L and the rectangle
.. ============================================================

==========================================
R29 Hold cells, trials on both outlines
==========================================

1 Trials
========

Each trial ran the stages from the clock tree to the final layout on the placement of release 3.0 (run R27), whose
netlist and placement the release 3.1 flow gives again byte for byte. The trials were judged after the ECO stage on
the counts and area of the hold-repair cells by stage and master (``make buffer-counts``, ``make hold-split``), the
flow's slack, the worst memory input transition, the global route and the router's checks, and on the sign-off's slack
and electrical checks (``--only slack,electrical``). Power was read from the sign-off's power check (``--only
power,ir``) on T3 and the rectangle. The global route's congestion report lists the gcell edges over the adjusted
capacity, every one with free tracks left, so no trial overflowed.

* T1: the tree stage places the hold cells endpoint by endpoint ahead of its hold repair (specification, section
  15.2). The first run stopped in the SLVT swap stage, which tried to change the threshold of a don't-touch hold cell.
  The swap now skips them.
* T2: T1, with a buffer at the middle of the memory pins of each net over 180 ps at the tree stage (123 nets), and a
  second hold cell where the largest is not enough (none was placed).
* T3: T2, with the ECO stage's hold repair held to the endpoints under its margin, without padding. This is the flow
  of release 3.1; it was built again from the committed flow and gave the same final DEF.
* The rectangle with the settings of T3, from its own placement of release 3.0.

2 Results
=========

The figures of each trial are listed below against release 3.0 (run R27). Slack and hold are the sign-off's at 800 ps,
the flow's own in parentheses.

=========================================  ================  ================  ================  ================  =================  =================
Figure                                     R27 L             T1                T2                T3                R27 rectangle      Rectangle, T3
=========================================  ================  ================  ================  ================  =================  =================
Hold-repair cells                          7,010             6,150             6,024             4,911             6,174              4,536
  tree / route / ECO stage                 4,708/986/1,316   4,274/812/1,064   4,203/708/1,113   4,203/708/0       4,007/1,037/1,130  3,677/859/0
Area of the hold-repair cells (um2)        555.1             437.9             428.9             346.5             490.3              316.5
Hold cells HB1/HB2/HB3/HB4                 0                 1,933/1,380/      1,874/1,346/      1,874/1,346/      0                  1,895/1,195/
                                                             344/98            345/96            345/96                               212/99
Setup at 800 ps, SS (ps)                   +9.6 (+4.9)       (+4.9)            +8.1 (+4.1)       +8.1 (+4.8)       +9.5 (+5.0)        +9.2 (+5.5)
Hold at FF (ps)                            +14.3 (+15.1)     (+15.3)           +14.5 (+15.1)     +10.8 (+12.7)     +14.3 (+14.6)      +12.9 (+12.6)
Worst memory input, SS (ps)                304.9             303.7             175.8             176.0             327.9              190.4
SLVT cells after the swap stage            554               550               165               165               1,655              1,646
Global route edges over adjusted capacity  31                ``-``             ``-``             29                38                 38
Router and antenna faults                  0 / 0             0 / 0             0 / 0             0 / 0             0 / 0              0 / 0
=========================================  ================  ================  ================  ================  =================  =================

The router's checks after detailed routing and at the finish found no fault in any trial, on the new hold cells or
elsewhere, so no hold cell had to be dropped for its pin access. Power at 800 ps, TT, is 88.789 mW for T3 (89.255 mW in R27) and 88.359 mW for the rectangle (88.755 mW). The L at
889 ps takes 79.572 mW (79.991 mW). In T3 the hold-repair cells draw 0.551 mW.

.. code-block:: text

   figures: period_ns=0.8 setup_slack_ns=0.008056 hold_slack_ns=0.010843          (T3, the L)
   figures: period_ns=0.8 setup_slack_ns=0.009238 hold_slack_ns=0.012851          (the rectangle)
   figures: power_mw=88.789                                                       (T3, 800 ps)
   figures: power_mw=79.572                                                       (T3, 889 ps)
   figures: power_mw=88.359                                                       (the rectangle)

3 Cells chosen by each call
===========================

In T3 the tree stage's own placement took 3,661 hold cells for 3,739 endpoints under the margin (78 left to the
repair for their setup slack), and its sizing passes moved 1,147 of them one size up and 17 down. The hold repair
that followed added 321 ``BUFx2`` and 125 ``BUFx4``. The 96 buffers counted before the hold cells were placed come
from the stage's setup repair call, whose report counts 46 endpoints under hold and 95 buffers. The routing stage
added 708 cells: the RVT ``BUFx2`` rose by 609 and ``BUFx4`` by 110, of which 11 were SLVT buffers of the swap stage
set back to RVT. The ECO stage added none. The hold cells' counts by master are the same after every stage, so no
later repair resized or removed one.

4 Decisions
===========

T1 took 860 cells and 117 um2 off the L but left the ECO stage's padding, and the memory transitions as they were. T2
brought the memory inputs within their limit for 123 buffers, and the SLVT swap then took 165 cells where T1 took
550, since the buffered write-data nets relieved the setup paths into the window memories. In T2 the ECO stage
found no endpoint under its 12 ps margin and still added 1,113 buffers, so T3 stops that padding: the L keeps 10.8 ps
of hold at sign-off, within the target of 10 ps, for 1,113 cells and 82 um2 less. The flow of T3 is that of release
3.1 in both outlines.

The hold of 10.8 ps in the L is the narrowest margin of the release. The flow's own timer reads 12.7 ps, the
margin of the ECO stage, and sign-off reads 1.9 ps less.

No trial changed the tree for the gated branches. The split of R28 shows that the scan links carry most of the hold
repair and that their launch and capture clocks lie within 5 ps of each other for 91% of them, so a trial could not
show fewer cells from the tree.

5 Not checked
=============

The trials were not run through the full sign-off. The sign-off's DRC, LVS, IR drop at both grades and the own
checks on the new layouts are those of the release run R30. The second hold cell of T2 was never placed, so that code
path has not run on a layout.
