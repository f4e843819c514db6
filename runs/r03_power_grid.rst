.. ============================================================
.. r03_power_grid.rst
.. Pin shorts and the power grid for IR drop
.. ============================================================

=============================
R03 Pin shorts and power grid
=============================

1 Cause
=======

The floorplan placed the pins before the grid existed, so three M5 pins on the south edge (``scan_in[1]``,
``scan_in[2]`` and ``scan_out[13]``) landed under VSS straps. The pins are now placed after the grid, on the west and
south edges as before, and the pin placer leaves out the slots under supply wires.

The static drop of R02 was 7.2% on VDD and 6.5% on VSS, worst at the cube register files at the inner corner. Each of
them draws 7.7 mW on 281 um2, and the memories take 57 of the 80 mW. A memory reached the grid only through the core M5
straps that crossed its M4 rails, which for a register file 8.36 um wide is one strap pair. From there the current ran
through 2-cut V5 vias (5.9 ohm a crossing) into M6 straps 10.8 um apart, and then sideways in M6 and M7 to M7 straps
21.6 um apart and M8 straps 32 um apart. The drop analysis was repeated on the routed layout with single layers made
ideal, which gave the share of each layer at the worst pin listed below.

=================================  ==============
Layers made ideal                  Drop on VDD
=================================  ==============
None (R02 as signed off)           7.20%
M4                                 6.89%
V4                                 6.78%
M5 and V5                          4.04%
M6, V6, M7 and V7                  3.21%
M8, V8 and M9                      5.15%
=================================  ==============

2 Fix
=====

Every memory now carries its own grid of M5, M6 and M7 straps, with a via at each crossing of an M5 strap and an M4
supply rail, and M7 joined to the core M8. The core M7 and M8 pitches are halved or quartered, and M9 gets a strap
between each pair of pad straps. The bump model is unchanged: 16 um pads, 64 um apart along every second M9 strap of a
rail, with three source points each. The grid is listed below.

============  =====================  =====================
Layer         R02                    R03
============  =====================  =====================
M1, M2        Rails                  Rails
M5 core       0.120 at 5.4 um        0.120 at 5.4 um
M6 core       0.288 at 10.8 um       0.288 at 10.8 um
M7 core       0.544 at 21.6 um       0.544 at 10.8 um
M8            1.6 at 32 um           1.6 at 8 um
M9            1.6 at 32 um           1.6 at 16 um
M5 memories   None                   0.312 at 1.824 um
M6 memories   None                   0.288 at 2.16 um
M7 memories   None                   0.544 at 4.32 um
============  =====================  =====================

The M8 offset keeps every strap more than 1 um from the notch edge. pdngen still left a 0.1 um M8 strip with a pin
along that edge, which the router's checker marked against the notch, so the grid script removes M8 shapes and pin
boxes lower than a strap.

3 Results
=========

The drop was first measured with the sign-off solver's own script on a layout whose grid alone was rebuilt. That script
gave 7.20% on the R02 layout, equal to sign-off, and 1.48% on VDD and 1.53% on VSS with the new grid. The figures of
the routed layouts are listed below.

=====================================  ===============  ===============
Figure                                 R02              R03
=====================================  ===============  ===============
Static IR drop, VDD                    7.20%            1.47%
Static IR drop, VSS                    6.52%            1.29%
Router shorts at sign-off              3                0
DRC rules failed                       M5.AUX.3         None
Setup slack, func, SS                  +23.7 ps         +20.6 ps
Hold slack, func, FF                   +9.8 ps          +9.8 ps
Flow setup WNS after ECO               +17.8 ps         +10.6 ps
Global-route edges over adjustment     32               43
=====================================  ===============  ===============

Global routing still has free tracks on every edge that exceeds the adjusted capacity, and detailed routing ended
with no violations before filler.

4 Not checked
=============

The R03 figures come from a sign-off run of slack, electrical, routing, drc, lvs, ir and power on the layout before the
M8 strip was removed. The final layout has the same placement, routing and flow timing, and its own run of those checks
was not complete when this record was written. Run R04 ran every check on the next layout, with this grid. The synthesis
of the current RTL was taken (44,699 cells), so part of the slack change comes from the netlist. The DRC deck ran on 82
of 408 windows, and the memories' power is an estimate from their typical views and the added macro power.
