.. ============================================================
.. r24_release.rst
.. Release run of release 2.1
.. ============================================================

==============================
R24 Release run of release 2.1
==============================

1 Run
=====

Release 2.1 was built from a fresh clone of commit fd765ee with an empty build folder, on 8 threads:
``make signoff SIGNOFF_FLAGS=--record`` (28 minutes, the flow 8 of them), then ``make views``, ``make lef-compare``,
``make views-power``, ``make top-hold`` with the FF model of the 1.25 GHz grade, and the release run of the sign-off
command (``--release``) on both configurations. The layout is the same as that of the trial R23, byte for byte
(``final.def`` SHA-256 754e102c...).

.. code-block:: text

   SIGNOFF PASS saltarello_dnr_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=89.255 period_ns=0.8 setup_slack_ns=0.009641 hold_slack_ns=0.014328 ...
   SIGNOFF PASS saltarello_dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=79.991 period_ns=0.889 setup_slack_ns=0.05542 hold_slack_ns=0.014328 ...

The goal ``power_mw`` of the 1.25 GHz configuration (at most 90.0) passed among its 7 goals. Every own check of
``make signoff`` passed: eq-final EQUIVALENT, utilization 54.2% at the floorplan, SLVT 1.0% (RVT 72.2%), slices
0.000 um, spares, clock report (port registers within 18.3 ps of the 260.7 ps insertion delay), scan flush and chain
trace (16 chains of 535 or 536 flops), reset4 (first output 3,727 cycles after the first input, as in release 2.0),
top-hold (15.11 ps left to the SoC) and every check on its broken input.

2 Against release 2.0
=====================

The figures are compared with those of release 2.0 (run R19, and R20 for the power split) below. The counts of tree
buffers, gates, hold and repair buffers come from ``make power-split`` and ``make buffer-counts`` (``runs/r24/``).

=================================================  ====================  ====================
Figure                                             Release 2.0           Release 2.1
=================================================  ====================  ====================
Power at 800 ps, TT (mW)                           92.03                 89.26
  clock network                                    5.68                  4.22
  sequential                                       10.23                 8.85
  combinational                                    11.89                 11.98
  macros, as sign-off counts them                  64.23                 64.21
  leakage, inside the rows above                   1.198                 1.190
Power at 889 ps, TT (mW)                           82.49                 79.99
  clock network                                    5.12                  3.79
  sequential                                       9.21                  7.97
  combinational                                    10.70                 10.78
  macros, as sign-off counts them                  57.46                 57.45
Tree buffers BUFx24, 16f, 12f, 8, 6f, 4            201,22,61,114,302,79  10,11,16,147,460,19
Macro feed buffers (BUFx16f)                       9                     9
Clock gates                                        178                   200
Insertion delay at SS, own report (ps)             228.1                 260.7
Register skew at SS, own report (ps)               17.3                  31.6
Port registers from the insertion delay (ps)       10.7                  18.3
Clock slew at the registers, TT (ps)               26.2                  28.7
Setup slack at 800 ps, SS (ps)                     +21.8                 +9.6
Setup slack at 889 ps, SS (ps)                     +84.1                 +55.4
Setup slack, shift, SS (ps)                        +1,640.1              +1,611.4
Hold slack at FF (ps)                              +15.5                 +14.3
Hold left to the SoC at the clock pin (ps)         +15.8                 +15.1
Hold buffers                                       5,354                 7,010
Repair buffers                                     2,992                 2,346
Threshold voltages, LVT / RVT / SLVT               47.4/52.6/0%          26.8/72.2/1.0%
Cells after synthesis / placed                     44,837 / 55,242       44,696 / 56,141
Cell area after routing (um2)                      8,208.0               8,231.1
Utilization over the L, floorplan / final          54.2% / 57.6%         54.2% / 57.7%
Static IR drop VDD, VSS at 800 ps                  1.78%, 1.53%          1.65%, 1.55%
Static IR drop VDD, VSS at 889 ps                  1.60%, 1.38%          1.49%, 1.39%
Router and DRC violations                          0 and 0               0 and 0
Stock DRC markers, not judged                      74,504                72,390
Coverage of lines and branches                     99.4%, 99.1%          99.4%, 98.2%
Mutants caught, all and control                    86.7%, 80.0%          93.3%, 85.0%
Output samples per cycle                           0.3887                0.3887
=================================================  ====================  ====================

The branch coverage fell by 0.9 points because the conditions that the new gates now imply, such as a configuration
beat in a cycle in which the state gate is open, can no longer be false behind their gates. The hold buffers grew by
1,656, 0.34 mW (runs R23 and R22), and the repair buffers fell by 646, as the repair on global routes added none.

The hold and repair buffers after each stage (``make buffer-counts``) are compared below. Release 2.0 had no RVT
stage.

========  ==============  ==============  ==============  ==============
Stage     Hold, 2.0       Hold, 2.1       Repair, 2.0     Repair, 2.1
========  ==============  ==============  ==============  ==============
place     0               0               2,158           2,381
cts       3,435           4,708           2,391           2,346
route     3,958           5,694           2,992           2,346
rvt       none            5,694           none            2,346
eco       5,354           7,010           2,992           2,346
========  ==============  ==============  ==============  ==============

The repair on global routes, which added 601 repair buffers in release 2.0, added none. The placement stage added 223
more than in release 2.0 on the changed RTL; those buffers have no single cause (specification, section 13.5).

3 Worst paths
=============

The worst paths of each grade and mode are listed below, from ``scripts/worst_paths.py`` on the sign-off reports
(``runs/r24/worst_paths_1250.txt``, ``runs/r24/worst_paths_1125.txt``). At 800 ps the three worst setup paths end at
the blend memories' write-data pins, the group captured at the macros, at +9.6, +10.5 and +10.8 ps:

.. code-block:: text

   u_blend/g_update[0].read_word[1]$_DFF_P_/QN   u_blend/u_blend0/u_macro/wd_in[21]    9.6
   u_blend/g_update[0].read_word[33]$_DFF_P_/QN  u_blend/u_blend0/u_macro/wd_in[43]   10.5
   u_blend/product[88]$_DFF_P_/QN                u_blend/u_blend1/u_macro/wd_in[19]   10.8

At 889 ps the worst setup paths run from ``m_axis_tready`` into the drain (+55.4 ps to ``u_drain/reserved[1]``) and
from ``s_axis_tvalid`` to the enables of the input buffer's two clock gates (+61.9 and +63.6 ps). The worst hold path,
+14.3 ps at FF in both modes, runs from the forward column engine's tag register to a scan input of the row
transpose array.

4 Views
=======

``make views`` wrote the views of both grades and passed its checks: both abstracts pass the LEF check, and at SS,
TT and FF all 488 port arcs of each grade's model agree with the layout, 434, 440 and 443 of them within 3 ps and the
rest within their shared-input share (largest 19.75 ps of hold at ``s_axis_tuser[1]`` at SS). The models of the two
grades are equal at SS and FF but for their names and differ by 0.06 fs in two TT table values. ``make lef-compare``
found the abstract equal to that of release 2.0 but for its header line. The view timing was run a second time after
its port-register latency was made to leave out the four clock gates whose enables take a port (commit 587f06b); the
models and reports were otherwise the same. ``make top-hold`` with the FF model gave 15.11 ps left to the SoC, and a
clock window of 27.5 ps early and 60.6 ps late in the func mode (integration notes, section 4.3).

5 Not checked
=============

The macros have typical views only, so every timing, power and IR figure that touches them is an estimate, and no
saving is claimed from them. Power leaves out glitches, because the activity comes from a run without cell delays.
The sign-off DRC deck ran on a sample of the die's windows, and the macros are black boxes to DRC and LVS. The rtl
check proves the next states of 8,380 of 8,630 registers and rests on random cycles for the rest, which ``make
eq-final`` proves in full. The gated RTL was not proved equal to that of release 2.0 (design review, E2); the port
traces against release 2.0 stand in. No sequential proof covers the input buffer's and drain's registers, whose
unused contents changed.
