.. ============================================================
.. r27_release.rst
.. Release run of release 3.0
.. ============================================================

==============================
R27 Release run of release 3.0
==============================

1 Run
=====

Release 3.0 was built from a fresh clone of commit d1aec5c with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` (58 minutes on 8 threads, of which under 6 for the two layouts side by side on 4 threads each),
then ``make views``, ``make lef-compare``, ``make views-power`` and ``make top-hold`` of each outline with its FF model,
and the release run of the sign-off command (``--release``) on each of the three configurations. The L's final DEF
equals that of release 2.1 byte for byte (SHA-256 754e102c2a0e..., ``make def-compare``), and the rectangle's equals
that of the trial R26 (SHA-256 7b1a42a0513b...).

.. code-block:: text

   SIGNOFF PASS saltarello_dnr_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=89.255 period_ns=0.8 setup_slack_ns=0.009641 hold_slack_ns=0.014328 ...
   SIGNOFF PASS saltarello_dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=79.991 period_ns=0.889 setup_slack_ns=0.05542 hold_slack_ns=0.014328 ...
   SIGNOFF PASS saltarello_dnr_rect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=27998 ... power_mw=88.755 period_ns=0.8 setup_slack_ns=0.009484 hold_slack_ns=0.014349 ...
   def-compare: build/flow/final.def equals release 2.1's final DEF (754e102c2a0e2a5bd3acadaa9fde65eab89959cdff07cc08dd4acead9f274e32)

With ``--record`` the sign-off command wrote the 16 figures of each configuration to ``runs/signoff.csv`` and did not
compare them, so the record check is listed as not applicable in the lines above. The L's rows equal those of release
2.1. Every own check of each outline passed: eq-final EQUIVALENT, utilization at the floorplan (L 54.2%, rectangle
60.1%), SLVT share, slices 0.000 um, spares, clock report, scan flush and chain trace of 16 chains, reset4, top-hold and
every check on its broken input.

The release run of the sign-off command (``signoff run --release``) on the same layouts then passed on each
configuration, with its record check comparing the recorded rows. The last lines of each run's log are below. The
figures that each printed equal those of the first run above.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_rect: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In every run the lock check was not applicable, since no locked original lay beside the fresh clone to compare its
copies with. The gate-level check passed its 24 runs, the 12 bench runs on the synthesized and on the final netlist,
each from three random starts and from all ones. Coverage and mutants, run on the RTL by each configuration, gave the
same figures in all three runs:

.. code-block:: text

   coverage lines     99.446 % (at least 90), 1437 of 1445 covered
   coverage branches  98.221 % (at least 90), 552 of 562 covered
   mutants all        93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants control    85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

2 The L against the rectangle
=============================

The figures of the two layouts at 800 ps are compared below. The counts come from ``make power-split`` and
``make buffer-counts`` of each outline (``runs/r27/``), the utilization from ``make utilization``, and the rest from
sign-off.

=================================================  ====================  ====================
Figure                                             L (release 2.1)       Rectangle
=================================================  ====================  ====================
Box (um)                                           236.574 x 160.110     204.930 x 136.620
Outline area (um2)                                 31,083                27,998
Utilization at the floorplan / after routing       54.2% / 57.7%         60.1% / 63.6%
Power at 800 ps, TT (mW)                           89.26                 88.75
  clock network                                    4.22                  3.94
  sequential                                       8.85                  8.81
  combinational                                    11.98                 11.75
  macros, as sign-off counts them                  64.21                 64.25
  leakage, inside the rows above                   1.190                 1.197
Setup slack at 800 ps, SS (ps)                     +9.6                  +9.5
Setup slack, shift, SS (ps)                        +1,611.4              +1,626.0
Hold slack at FF (ps)                              +14.3                 +14.3
Hold left to the SoC at the clock pin (ps)         15.11                 14.59
Insertion delay at SS, own report (ps)             260.7                 266.8
Register skew at SS, own report (ps)               31.6                  27.9
Port registers from the insertion delay (ps)       18.3                  8.5
Clock slew at the registers, TT (ps)               28.7                  32.5
Hold buffers / repair buffers                      7,010 / 2,346         6,174 / 2,404
Threshold voltages, LVT / RVT / SLVT               26.8 / 72.2 / 1.0%    24.2 / 72.8 / 3.0%
Cells after synthesis / placed                     44,696 / 56,141       44,696 / 55,080
Spare islands, cells, share of the cell area       79, 1,106, 1.71%      78, 1,092, 1.71%
Cell area after routing (um2)                      8,231.1               8,102.3
Wire length (um)                                   383,735               384,828
Static IR drop, VDD and VSS                        1.65%, 1.55%          2.14%, 2.31%
Static IR drop at 889 ps, VDD and VSS              1.49%, 1.39%          not signed off
Router and DRC violations                          0 and 0               0 and 0
Stock DRC markers, not judged                      72,390                56,558
Output samples per cycle                           0.3887                0.3887
=================================================  ====================  ====================

The rectangle packs the same cells into 10% less area at 60% utilization, with the same setup and hold slack. Its tree
holds the registers within 27.9 ps and it needs 836 fewer hold buffers, but the SLVT swap after the tree took 1,655
cells (run R26). Its IR drop rose by 0.5 points on VDD and 0.8 on VSS with 14 pads a rail against 17. The L's figures
are those of release 2.1 (run R24), as its layout is the same.

3 Worst paths
=============

The worst paths of each configuration are in ``runs/r27/worst_paths_1250.txt``, ``worst_paths_1125.txt`` and
``worst_paths_rect.txt``, from ``scripts/worst_paths.py`` on the sign-off reports. The L's are those of run R24. The
rectangle's three worst setup paths at 800 ps run in the temporal stage, the divider and into a blend memory:

.. code-block:: text

   u_temporal/carry_c[0][6]$_DFF_P_/QN           u_temporal/g_pair[1].column_values[8]$_DFF_P_/D   9.5
   u_drain/remainder3[1][8]$_DFF_P_/QN           u_drain/remainder4[1][12]$_DFF_P_/D               9.8
   u_blend/g_update[0].read_word[54]$_DFF_P_/QN  u_blend/u_blend0/u_macro/wd_in[61]                9.9

In the shift mode the worst setup paths run from ``m_axis_tready`` and ``s_axis_tvalid`` to the enables of the
drain's spare gate and the input buffer's head gate (+1,626.0 and +1,642.2 ps). The worst hold path, +14.3 ps at FF in
both modes, runs from the temporal stage's sum register to a scan input of its carry register.

4 Views
=======

``make views`` wrote the views of both outlines and passed their checks. The abstracts of both outlines pass the LEF
check. At SS, TT and FF all 488 port arcs of each model agree with the layout: for the L 434, 440 and 443 of them
within 3 ps at both grades and the rest within their shared-input share, as in run R24, and for the rectangle 452,
454 and 454. The L's models of the two grades are equal at SS and FF but for their names. ``make lef-compare`` found
the L's abstract equal to that of release 2.0 but for its header line, so the L's views are those of release 2.1.
``make top-hold`` with each outline's FF model gave the figures below (integration notes, sections 4.3 and 9.4).

=======================================  ==============================  ==============================
Figure                                   L                               Rectangle
=======================================  ==============================  ==============================
Left to the SoC at its clock pin         15.11 ps, internal hold         14.59 ps, internal hold
Func, clock late, netlist / model        60.6 / 64.1 ps                  57.0 / 59.0 ps
Func, clock early, netlist / model       30.8 / 27.5 ps                  28.4 / 26.6 ps
Shift, clock late / early, netlist       60.6 / 21.9 ps                  57.0 / 29.2 ps
=======================================  ==============================  ==============================

``make views-power`` gave the worst drop of each rail with the bump map of each outline, 11.6 mV on VDD and 10.8 mV
on VSS for the L and 15.0 and 16.2 mV for the rectangle, as sign-off's drop analysis reports them.

5 Not checked
=============

The macros have typical views only, so every timing, power and IR figure that touches them is an estimate. Power leaves
out glitches, because the activity comes from a run without cell delays. The sign-off DRC deck ran on 82 of the L's 408
windows and 59 of the rectangle's 294, and the macros are black boxes to DRC and LVS. The rectangle's IR drop comes from
sign-off on its routed layouts (2.16% on VSS in R25, 2.31% in this run), not from a grid-only run on the floorplan,
because the early sign-off runs no drop analysis.

The sign-off rtl check proved the next states of 8,380 of the 8,630 registers of each configuration's final netlist.
The other 250 compare points (128 of them bits of the blend's products, the rest mostly the temporal stage's thresholds)
rest on random runs, which found no difference, and ``make eq-final`` proves them with the rest. The check reported
the following in each configuration:

.. code-block:: text

   rtl registers  8380 of 8630 registers' next states proved equal to the RTL
   rtl random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 250 of 27067 compare points rest on 20000 random cycles

No abstract of the rectangle was released before, so its LEF was checked against its own DEF only. The unit proofs
against release 2.0 (``make unit-proofs``) were not part of this run. Their results are in the unit proofs, section 4.
