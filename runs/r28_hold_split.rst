.. ============================================================
.. r28_hold_split.rst
.. Hold-repair cells of release 3.0 by endpoint
.. ============================================================

================================================
R28 Hold-repair cells of release 3.0 by endpoint
================================================

1 Run
=====

The hold-repair cells of both release 3.0 layouts (run R27, commit d1aec5c) were split by the endpoint behind each
chain of cells. ``scripts/hold_cells.tcl`` read each final layout with its extracted parasitics under the flow's
set-up, followed every chain of hold-repair cells to the pins that it ends on, and timed each pin at FF (hold) and SS
(setup, 800 ps). A cell in front of a gate was given the endpoint of the gate's worst hold path.
``scripts/hold_split.py`` summed the tables by endpoint class, with the stage that added each cell (from the stage
DEF files) and the LEF area of each master. These are the commands of ``make hold-split``; the buffer counts by stage
are those of ``make buffer-counts``. Both scripts were seen to fail on their bad inputs (``make hold-split-bad``,
``make buffer-counts-bad``). The full outputs are in ``runs/r28``.

2 Split
=======

The classes are listed below for the L, with the rectangle in parentheses. The delay is the median delay that the
endpoints take from their cells at FF (for the other memory inputs the range of the pin groups' medians), and the
setup slack the smallest of the L's at SS.

=========================================  =============  =============  ===============  ============  ===========
Endpoint class                             Endpoints      Cells          Area (um2)       Delay (ps)    Setup (ps)
=========================================  =============  =============  ===============  ============  ===========
Scan inputs, gated capture                 3,777 (3,531)  4,514 (3,932)  348.9 (300.1)    17.3 (17.1)   110.5
Scan inputs, ungated capture               177 (262)      267 (358)      22.5 (30.2)      21.9 (21.6)   120.3
Blend memory write data                    505 (461)      927 (803)      76.4 (67.0)      32.0          4.9
Other memory inputs                        279 (205)      667 (548)      57.1 (48.5)      19 to 64      10.0
Port registers                             213 (262)      252 (309)      20.9 (27.3)      12.9 (15.9)   15.2
Flop to flop, gated capture                315 (247)      350 (216)      26.6 (16.5)      14.0 (15.7)   5.1
Flop to flop, ungated capture              26 (8)         33 (8)         2.7 (0.6)        17.3 (12.9)   38.5
All                                        5,292 (4,976)  7,010 (6,174)  555.1 (490.3)
=========================================  =============  =============  ===============  ============  ===========

By stage the L's cells came 4,708 from the tree stage, 986 from the routing stage and 1,316 from the ECO stage (4,007,
1,037 and 1,130 in the rectangle). Every cell is a ``BUFx2`` or ``BUFx4``: 5,498 and 1,512 in the L, 4,796 and 1,378
in the rectangle, 18 of the L's as SLVT after the swap stage.

.. code-block:: text

   shift only (scan input), gated capture     3777   4514  348.90  3325   313   876   17.3   60.6   586.9   110.5 ...
   all                                        5292   7010  555.12  4708   986  1316   ...                    5936  413.39
   macro inputs: 1190 pins, worst transition at SS 304.9 ps at u_window\/u_win_ref3\/u_macro/wd_in[47], limit 227 ps
   hold_split: FAIL, a macro input's transition (304.9 ps) is over the limit (227 ps)

3 Findings
==========

The scan links carry 67% of the L's hold-repair area. Each joins a register's QN to the next register's SI over a
short wire, needs about 17 ps at FF and has more than 110 ps of setup slack, so each takes one small hold cell without
any setup cost. Their hold need is not the tree's: of the 8,541 links within 60 ps of a hold miss, 91% have launch
and capture clocks within 5 ps of each other (median 0.0 ps), so no change of the tree could remove them. Only 784 of
the 1,190 memory pins carry a hold-repair cell, 1.8 cells each at the blend write pins, whose setup slack goes down
to 4.9 ps, and 2.4 at the others.

The ECO stage's 1,316 cells in the L (1,130 in the rectangle) were added with one endpoint in each outline under the
stage's 12 ps margin: the router's hold repair padded the endpoints that met the margin. This padding, not the cell
choice, decides whether the count target of 75% can be met, since 5,292 endpoints had a cell and each needs at least
one.

The area measured with the LEF sizes is 555.1 um2 in the L and 490.3 um2 in the rectangle, not the 512 and 451 um2 of
the plan, which counted every cell as a ``BUFx2``.

The memories' input transitions at SS after routing reach 304.9 ps in the L and 327.9 ps in the rectangle, at the
window memories' write-data pins, over the macros' 227 ps. No hold-repair cell stands on those nets: each write-data
net reaches the four window memories from one gate. The sign-off's electrical check of R27 names no memory pin among
its worst, and whether it applies the macros' limit was not settled from its reports.

4 Derived reach
===============

If every endpoint whose setup slack keeps 50 ps after it took one hold cell sized by its delay, with ``BUFx2`` for
what the largest leaves, and every other endpoint kept its buffers, the L would have 5,936 cells and 413.4 um2 and
the rectangle 5,535 cells and 377.4 um2. The specification (section 15.3) takes this as the reach of each class, and
the release record compares the result with it.

5 Not checked
=============

The split times each endpoint in the functional mode alone, as the flow does; the shift mode's hold at the scan links
is the same check with another case on the scan enable and was not timed apart. The chain delay is the difference of
the earliest arrivals at the chain's input and the endpoint, which includes the wire that the chain added.
