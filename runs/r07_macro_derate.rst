.. ============================================================
.. r07_macro_derate.rst
.. Macro derate from the kit's corner spread
.. ============================================================

==============================================
R07 Macro derate from the kit's corner spread
==============================================

1 Cause
=======

The memory macros have a typical view only. The specification's timing budget and design review R11 take a macro read
at the slow corner as about 1.4 times its typical 218 ps, but both constraint files derated the macro arcs by 10% late
and early. Every macro-launched path at SS was thus timed about 90 ps short of the budget's own read time.

2 Change
========

``scripts/derate_factors.py`` reads the rise delay of ``BUFx2_ASAP7_75t_L`` over its 7 by 7 table in the kit's LVT
buffer libraries. It prints the two ranges below, and their outer bounds became the macro derates of both modes.

.. code-block:: text

   derate: BUFx2_ASAP7_75t_L SS/TT rise delay 1.314 to 1.525 over 49 points
   derate: BUFx2_ASAP7_75t_L FF/TT rise delay 0.697 to 0.785 over 49 points

The macro arcs take 1.53 late and 0.69 early, and the macros' setup checks take 1.53 as well. A session on the R04
layout showed that the late check derate leaves the macros' 50 ps hold checks unchanged. A read is then timed at
334 ps at SS, 116 ps more than its typical view.

Run on the R04 layout, the new derate put the worst macro-launched path at -30.7 ps, from the blend memory's read
data through the blend's multiply-add into its update register. The macro was clocked 41 ps after that register,
because the flow fed the macro's clock buffer from the net of the nearest leaf input, which for the blend memories was
the clock input of a clock gate. The clock-tree stage now feeds each macro's buffer from the nearest net two levels
above the registers' usual leaf nets, so that no macro hangs below a gate's branch, and timing repair sees the new
derate at every stage. The flow was run again from synthesis on commit 1b7354c and its successors.

3 Result
========

``scripts/macro_paths.tcl`` reports the worst path launched by a macro and the worst path captured by one, on the
flow's own extraction. The figures are listed below (ps).

===================================  ================  ================  ================
Path                                 R04, 10% derate   R04, new derate   After (R08)
===================================  ================  ================  ================
Launched by a macro, setup at SS     +63.0             -30.7             +15.3
Captured by a macro, setup at SS     +130.4            +103.9            +113.9
Launched by a macro, hold at FF      +173.5            +127.7            +120.8
Captured by a macro, hold at FF      +17.8             +17.8             +19.4
===================================  ================  ================  ================

The worst launched path after the change still starts at the blend memory:

.. code-block:: text

    4.0  242.1 ^ u_blend/u_blend0/u_macro/clk (fakeram_256x128)
  333.5  575.6 v u_blend/u_blend0/u_macro/rd_out[64] (fakeram_256x128)
         1033.3   data arrival time
    3.3 1098.5 ^ u_blend/g_update[0].updated[84]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
  -32.9 1048.6   library setup time
           15.3   slack (MET)

The own clock report puts the nine macro clock pins at 210.8 ps on average at SS against 215.9 ps for the registers,
so the macros are now clocked 5 ps ahead of the registers on average, not a whole buffer delay as intended. Most of the
gain on the launched paths came from timing repair under the new derate. Sign-off's slack check passed on this layout
(setup +10.5 ps at SS, hold +11.0 ps at FF).

4 Not checked
=============

The factors come from one buffer of the kit. The fakeram views are not characterized memories, so the real spread of
a memory read between corners is unknown, and every figure above that touches a macro is an estimate.
