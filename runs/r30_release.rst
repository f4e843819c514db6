.. ============================================================
.. r30_release.rst
.. Release 3.1: hold repair with hold cells, both outlines
.. ============================================================

====================================================
R30 Release 3.1, hold repair with hold cells
====================================================

1 Run
=====

Release 3.1 was built from a fresh clone of commit c2cd2bd with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` (56 minutes on 8 threads, both layouts side by side on 4 threads each), then ``make views``,
``make lef-compare``, ``make views-power`` and ``make top-hold`` of each outline with its FF model, and the release run
of the sign-off command (``--release``) on each of the three configurations. Both final DEFs equal the records of
commit c2cd2bd (``make def-compare``), so the second build reproduced the layouts. The last lines of the three
sign-off runs are below.

.. code-block:: text

   figures: ... cell_area_um2=8068.4 ... power_mw=88.789 period_ns=0.8 setup_slack_ns=0.008056 hold_slack_ns=0.010843
   SIGNOFF PASS saltarello_dnr_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8068.4 ... power_mw=79.572 period_ns=0.889 setup_slack_ns=0.063788 hold_slack_ns=0.010843
   SIGNOFF PASS saltarello_dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7950.4 ... power_mw=88.359 period_ns=0.8 setup_slack_ns=0.009238 hold_slack_ns=0.012851
   SIGNOFF PASS saltarello_dnr_rect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   def-compare: build/flow/final.def equals the recorded final DEF of the L (6cd6764f5cb4...)
   def-compare: build/flow_rect/final.def equals the recorded final DEF of the rectangle (0690a01cbad5...)

With ``--record`` the sign-off command wrote the 16 figures of each configuration to ``runs/signoff.csv`` and did not
compare them, so the record check is not applicable above. The goals of each configuration passed, among them the
workload power at most that of release 3.0 and, at 800 ps, setup of at least 5 ps. The lock check was not applicable,
since no locked original lay beside the fresh clone; ``signoff lock`` in the working tree passed on every locked file.

The release run of the sign-off command (``signoff run --release``) on the same layouts then passed on each
configuration, with its record check comparing the figures just recorded. The last lines of each run's log are below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_rect: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Nothing is pending in ``signoff/`` or ``tb/``. The testbench of release 3.0, locked as it stands, passed in every
configuration (bench, coverage, mutants and gate-level simulation).

2 Against release 3.0
=====================

The figures of both outlines are listed below against run R27. Sign-off figures are from the reports of each
configuration, the hold-repair cells from ``make buffer-counts`` and ``make hold-split``, the hold left to the SoC
from ``make top-hold`` with the FF model, and the clock figures from sign-off's clock check.

=================================================  ======================  ======================  ======================  ======================
Figure                                             L, R27                  L, R30                  Rectangle, R27          Rectangle, R30
=================================================  ======================  ======================  ======================  ======================
Hold-repair cells                                  7,010                   4,911                   6,174                   4,536
  tree / route / ECO stage                         4,708 / 986 / 1,316     4,203 / 708 / 0         4,007 / 1,037 / 1,130   3,677 / 859 / 0
  ``HB1xp67`` / ``HB2xp67`` / ``HB3xp67``          0                       1,874 / 1,346 / 345     0                       1,895 / 1,195 / 212
  ``HB4xp67``                                      0                       96                      0                       99
  ``BUFx2`` / ``BUFx4`` (RVT and SLVT)             5,498 / 1,512           976 / 274               4,796 / 1,378           878 / 257
Area of the hold-repair cells (um2)                555.1                   346.5                   490.3                   316.5
Repair buffers / rebuilt logic                     2,346 / 1,103           2,443 / 1,579           2,404 / 604             2,527 / 604
Placed cells                                       56,141                  54,345                  55,080                  53,565
Cell area (um2)                                    8,231.1                 8,068.4                 8,102.3                 7,950.4
Utilization at the floorplan / after routing       54.2% / 57.7%           54.2% / 57.1%           60.1% / 63.6%           60.1% / 63.0%
Power at 800 ps, TT (mW)                           89.255                  88.789                  88.755                  88.359
  clock / sequential / combinational               4.22 / 8.85 / 11.98     4.22 / 8.83 / 11.52     3.94 / 8.81 / 11.75     3.95 / 8.80 / 11.37
  macros / leakage                                 64.21 / 1.190           64.21 / 1.186           64.25 / 1.197           64.25 / 1.197
  hold-repair cells                                1.020                   0.551                   0.856                   0.470
Power at 889 ps, TT (mW)                           79.991                  79.572                  ``-``                   ``-``
  clock / sequential / combinational               3.79 / 7.97 / 10.78     3.80 / 7.95 / 10.37     ``-``                   ``-``
  macros / leakage                                 57.45 / 1.190           57.45 / 1.186           ``-``                   ``-``
Setup, SS, func at 800 ps (ps)                     +9.6                    +8.1                    +9.5                    +9.2
Setup, SS, func at 889 ps (ps)                     +55.4                   +63.8                   ``-``                   ``-``
Setup, SS, shift (ps)                              +1,611.4                +1,619.8                +1,626.0                +1,623.1
Hold, FF / TT / SS, func (ps)                      +14.3 / +23.9 / +38.8   +10.8 / +19.0 / +29.9   +14.3 / +24.4 / +35.3   +12.9 / +18.5 / +22.9
Hold, FF, shift (ps)                               +14.3                   +10.8                   +14.3                   +12.9
Hold left to the SoC at ``clk`` (ps)               15.11                   12.73                   14.59                   12.57
Worst memory input transition, SS (ps)             304.9                   176.0                   327.9                   190.4
Insertion delay, SS (ps)                           260.7                   261.8                   266.8                   267.3
Register skew, SS (ps)                             31.6                    32.3                    27.9                    30.3
Port registers from the insertion delay (ps)       18.3                    19.1                    11.0                    11.7
Clock slew at the registers, TT (ps)               28.7                    28.7                    32.5                    33.5
Static IR drop, VDD / VSS, 800 ps                  1.65% / 1.55%           1.64% / 1.54%           2.14% / 2.31%           2.13% / 2.21%
Static IR drop, VDD / VSS, 889 ps                  1.49% / 1.39%           1.47% / 1.39%           ``-``                   ``-``
Router faults / DRC faults / stock markers         0 / 0 / 72,390          0 / 0 / 73,566          0 / 0 / 56,558          0 / 0 / 56,178
SLVT cells                                         539                     154                     1,653                   1,641
Output samples per cycle                           0.3887                  0.3887                  0.3887                  0.3887
=================================================  ======================  ======================  ======================  ======================

Every target of release 3.1 is met in both outlines. The L has 70.1% of release 3.0's hold-repair cells (at most 75%)
in 62.4% of its area, 346.5 um2 against the target of 435 um2. The rectangle has 73.5% in 64.6%, 316.5 um2 against
383 um2. Power fell by 0.47 mW at 800 ps and 0.42 mW at 889 ps in the L and by 0.40 mW in the rectangle, of which the
hold-repair cells give 0.47 and 0.39 mW. Setup stays at least 8.1 ps at 800 ps, and the hold left to the SoC at least
12.57 ps.

The hold at FF fell from 14.3 to 10.8 ps in the L, since the ECO stage no longer pads endpoints that meet its 12 ps
margin. This is the release's narrowest figure. The own top check leaves 12.73 ps to the SoC, as the flow's timer
reads the block, and sign-off's own extraction reads 1.9 ps less.

3 Against the derived reach
===========================

The specification derives from the split of release 3.0 (section 15.3, run R28) what each class reaches with one sized
hold cell per endpoint. The classes of release 3.1 are listed below against it, for the L with the rectangle in
parentheses. Every class is at or below its reach, because the classes also have fewer endpoints: without the ECO
stage's padding, 4,491 endpoints of the L (4,146 of the rectangle) need a cell, against 5,292 (4,976).

===================================  =====================  =======================  ========================
Class                                Reach on release 3.0   Release 3.1, cells       Release 3.1, area (um2)
===================================  =====================  =======================  ========================
Scan inputs                          3,992 (3,812)          3,516 (3,159)            236.7 (208.5)
Blend memory write data              845 (739)              631 (619)                50.2 (48.1)
Other memory inputs                  518 (423)              345 (236)                29.6 (19.7)
Port registers                       238 (306)              191 (365)                14.1 (28.9)
Flop to flop                         343 (255)              228 (157)                15.9 (11.2)
All                                  5,936 (5,535)          4,911 (4,536)            346.5 (316.5)
===================================  =====================  =======================  ========================

The reach in area was 413.4 and 377.4 um2. The rectangle's port registers are the one class above its reach in cells
(365 against 306), with 276 endpoints against 262, and 193 of its 365 cells come from the routing stage's top-ups.

4 Worst paths
=============

The worst path of each group is listed below; ``runs/r30/worst_paths_*.txt`` hold the three worst of each group.

======================  =====================================  ============================================================  ==========
Group                   Start point                            End point                                                     Slack (ps)
======================  =====================================  ============================================================  ==========
L, setup, func, 800     ``u_temporal/o1_a[1][9]``              ``u_temporal/w_b[1][3][11]``                                  8.1
L, setup, func, 889     ``s_axis_tvalid``                      ``u_in_port/u_head_gate/u_icg/ENA``                           63.8
L, hold, func           ``u_blend/g_update[0].read_word[64]``  scan input of ``u_blend/product[149]``                        10.8
Rectangle, setup, func  ``u_drain/remainder3[1][8]``           ``u_drain/remainder4[1][12]``                                 9.2
Rectangle, hold, func   ``u_drain/spare_data[13]``             scan input of ``u_temporal/g_row[3].g_column[1].stored[21]``  12.9
======================  =====================================  ============================================================  ==========

At 800 ps the L's worst setup path moved from the blend write pin ``u_blend0`` ``wd_in[21]`` (+9.6 ps in R27) into
the temporal stage's weight product, and the three worst setup paths all end there; the blend write pins are no
longer among them. The worst hold paths of both outlines end on scan inputs that had no hold-repair cell at the tree
stage and lost hold in routing, down to the ECO stage's margin.

5 Views and own checks
======================

``make views`` wrote and checked the views of both outlines. The abstracts pass the LEF check and equal those of
release 3.0 but for their header lines (``make lef-compare``), so pins, supply straps and outline are unchanged. The
port-arc check passes at SS, TT and FF for both grades of the L and for the rectangle, and the models of the L's two
grades are equal but for their names. Every own check passed on both layouts: utilization (54.2% and 60.1% at the
floorplan), SLVT (0.3% and 3.1%), bit slices (0.000 um), spares (farthest row position 16.7 and 14.2 um from an
island), the clock report, scan flush of all 16 chains in four states, the four-state reset run, eq-final
(EQUIVALENT on both routed netlists), top-hold, buffer counts and the hold split (worst memory input 176.0 and 190.4
ps, within 227 ps). ``make hold-cells-bad``, added after the release commit, was run on the spare-stage layouts of
the release build of both outlines and failed on each as it must.

6 Not checked
=============

The memory macros have typical views only, so every figure that touches them is an estimate. The sign-off DRC deck ran
on 82 of the L's 408 windows and on 59 of the rectangle's 294. Whether sign-off's electrical check applies the memories'
227 ps input limit was not settled; the flow's own timer measures those pins. The second hold cell of the tree stage
was never placed, so that code has not run on a layout. The hold cells were not tried in LVT, and the gated branches of
the tree were not changed (run R29, section 4).
