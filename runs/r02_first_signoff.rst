.. ============================================================
.. r02_first_signoff.rst
.. First whole sign-off run on the routed block
.. ============================================================

============================
R02 First whole sign-off run
============================

1 Run
=====

The RTL of commit 43c8179 was taken through the whole flow (synthesis, floorplan, placement with scan, clock tree,
repair at SS and FF, global and detailed routing on M1 to M7, the ECO stage, filler and GDS) with the flow of commit
086c90b, and ``make signoff`` ran every check of ``signoff/saltarello_dnr.toml`` and the project's own checks. A
whole run took about 31 minutes at 4 cores.

2 Result
========

The verdict was SIGNOFF FAIL with 22 checks passed. The failing lines are listed below.

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]]: s_axis_tdata[120] ...
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
                      read_verilog: rtl/dnr_sequencer.sv:7: syntax error, unexpected TOK_IMPORT
   FAIL  lvs          fail shorts: VSS to scan_in[1] to scan_in[2] to scan_out[13]
   FAIL  routing      fail shorts: VSS to scan_in[2] on M5 at 1.548 0.036 um, ...
   FAIL  drc          fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (114.84, 0.00)
   FAIL  ir           fail drop/VDD: 7.1974 % (at most 3), 50.4 mV at u_cube/u_cube_lo/u_macro
                      fail drop/VSS: 6.5189 % (at most 3), 45.6 mV at u_cube/u_cube_lo/u_macro
   ERROR record       runs/signoff.csv has no row for saltarello_dnr

The main figures of the run are listed below.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Setup slack, func, SS                  +23.7 ps
Hold slack, func, FF                   +9.8 ps
Setup slack, shift, SS                 +1,601 ps
Clock latency at SS                    231 ps
Clock skew                             22.9 ps
Port registers against the mean        9.8 ps
Clock slew                             32.9 ps
Placed cells                           52,272
Power, workload                        80.4 mW, 57.4 mW of it in the memories
Static IR drop                         7.2% on VDD, 6.5% on VSS
Lines and branches covered             99.2% and 98.6%
Mutants caught                         86.7%, control 75.0%
Gate-level runs                        22 of 22 passed
=====================================  ======================

3 Diagnosis and next fix
========================

The three shorts, the LVS short and the DRC marker have one cause. The floorplan places the pins before the grid
exists, so three pins on the south edge sit under VSS straps on M5. The fix places the pins after the grid.

The IR drop comes from the grid itself, since about a quarter of the cell pins lie over 3% and the worst drop is at
the cube register files at the inner corner, which the thin M5 straps reach with few vias. The fix is a stronger grid
over the memories and the logic.

The eight unread input bits carry no field in any packet type and are now listed under ``[[allow]]``.

The rtl check reads the RTL with a reader that leaves the register arrays as memory cells that it cannot map, and its
second reader does not accept a package import in a module header. The check is kept open as a fault of the
command, and ``make eq-final`` proves the routed netlist equal to the RTL in its place (40 seconds).

The figures were first recorded by run R04, after the layout faults were fixed.

4 Not checked
=============

The memory macros have typical views only, so their timing and power are estimates. The DRC deck ran on 82 of the
die's 408 windows.
