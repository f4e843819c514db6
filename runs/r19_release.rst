.. ============================================================
.. r19_release.rst
.. Release run of release 2.0
.. ============================================================

==============================
R19 Release run, release 2.0
==============================

1 Run
=====

A fresh clone of commit e6deda1 was made in the project's work area with an empty build folder and built by ``make
signoff SIGNOFF_FLAGS=--record``, which ran the flow to GDS on 8 threads and then the sign-off of both speed grades
and the own checks side by side on the one layout. ``make views`` followed, then ``make lef-compare``, ``make
top-hold`` with the FF model of the views, ``make views-power`` for each grade, and the sign-off command with
``--release`` on both configurations. ``make signoff`` took 1,992 s, of which 4 minutes for the flow from synthesis
to GDS and the rest for the two sign-offs and the own checks.

A first clone, of commit 0be8d9f, built the same ``final.def`` byte for byte (SHA-256 d8c4b7b2...) and stopped in the
own checks: the hold check at the top found a net that couples to the clock port node and did not write its tops.
The net runs beside ``clk`` now that the pins keep the places of release 1.x. Commit e6deda1 keeps such a coupling
capacitance as a capacitance to ground of the other net, which is how the timer reads every coupling capacitance
without crosstalk analysis; the check then passed on that layout as well. No layout file changed between the two
commits.

The stages' own summary lines are below. The tree left 12.3 ps, over the swap stage's target of 8 ps, so no cell is
SLVT.

.. code-block:: text

   placed: cells 51121, WNS -3.7 ps, TNS -3.7 ps
   cts: setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 16.0 ps
   swap: after, setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 16.0 ps, 0 SLVT of 52765 cells (0.0%)
   route: repaired, setup WNS 15.8 ps, TNS 0.0 ps, hold WNS 16.0 ps
   finish: setup WNS 19.4 ps, TNS 0.0 ps, hold WNS 15.8 ps
   finish: 406403 instances, router violations 0, antenna violations 0

2 Sign-off
==========

Both configurations ended in SIGNOFF PASS with 28 checks passed each (frozen, antenna, rebuilt, levels and faults not
applicable, and record written rather than compared). ``runs/signoff.csv`` holds the figures that they recorded; the
rows of the release 1.2 change's configuration, which no longer exists, were removed from it.

.. code-block:: text

   SIGNOFF PASS saltarello_dnr_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command then ran once more on each configuration with ``--release``, on the same build and against the
recorded figures. Both passed, with the record check comparing 18 figures each, and both reports mark the run as a
release.

.. code-block:: text

   SIGNOFF PASS saltarello_dnr_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS saltarello_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup paths at 800 ps end at the blend memories' write-data pins. The worst is listed below; it takes 14
cells and 646.9 ps of data path from ``u_blend/row_weight[1]``, launched at a clock arrival of 246.6 ps and captured
by the memory's clock pin at 201.3 ps.

====  ================================================  ==========================================  ==========
Rank  Start point                                       End point                                   Slack (ps)
====  ================================================  ==========================================  ==========
1     ``u_blend/row_weight[1]``                         ``u_blend/u_blend1/u_macro/wd_in[127]``     21.8
2     ``u_blend/product[40]``                           ``u_blend/u_blend0/u_macro/wd_in[85]``      23.1
3     ``u_blend/g_update[1].read_word[86]``             ``u_blend/u_blend1/u_macro/wd_in[95]``      25.0
4     ``u_blend/covered[6]``                            ``u_blend/u_blend1/u_macro/wd_in[85]``      26.4
5     ``u_dct_col/u_engine/stage1_q[7][11]``            ``u_dct_col/u_engine/stage2_sum_q[3][6]``   27.0
====  ================================================  ==========================================  ==========

At 889 ps the worst setup paths run from ``m_axis_tready`` into the drain's output buffer (+84.1 ps to
``u_drain/out_data[55]``), and in the shift mode the same paths leave +1,640.1 ps. The worst hold paths, +15.5 ps at
FF in both modes, are scan paths between neighbouring stage registers of the forward engines
(``u_dct_row/u_engine/stage2_sum_q[6][12]`` to ``[7][12]``).

3 Own checks and views
======================

Every own check of ``make signoff`` passed on the layout, and each broken-input run failed as it should. The figures
are below.

.. code-block:: text

   utilization: PASS, 54.2% within 1.0 points of 54.0%
   slvt: PASS, SLVT share 0.0% of 55242 cells, limit 32%
   slices: 3672 registers, largest distance 0.000 um, limit 1.0 um
   spares: farthest row position (141.9, 101.5) is 16.7 um from an island
   clock: port registers within 10.7 ps of the insertion delay 228.1 ps, limit 30 ps
   scan: 8565 scan flops, 16 chains, lengths 535 to 536
   SCAN PASS: 16 chains flushed over 664 cycles at 4.0 ns
   RESET4 PASS: no control output unknown from cycle 4 after reset to the end
   eq-final: Verdict: EQUIVALENT
   top_hold: summary left to the SoC at its clock pin 15.76 ps, limited by internal hold

``make views`` took 751 s and passed. Both abstracts pass ``scripts/check_lef.py``, and every model of both grades
passes the port-arc check at SS, TT and FF (488 arcs each, 378, 382 and 393 within 3 ps, the rest within their
shared-input share). The models of the two grades are equal but for one value of one SS table, 0.06 fs apart, since
the constraints differ only in period and port budgets.

.. code-block:: text

   arcs: PASS, 488 arcs, 378 within 3.0 ps, 110 pessimistic by their shared inputs and 0 more pessimistic in the model
   views: SS models of the two grades differ
   views: TT models of both grades equal but for their names
   views: FF models of both grades equal but for their names
   lef-compare: the abstract equals that of release 1.2 but for its header line

``make top-hold`` with the FF model of the 1.25 GHz grade gave the same internal hold (+15.76 ps) and, for the model
top, a clock window of 54.7 ps late and 26.0 ps early in the func mode (integration notes, section 4.3).

4 Against release 1.2
=====================

The figures of release 2.0 are compared with those of release 1.2 (run R15) below. The 889 ps column of release 2.0
is the 1.125 GHz configuration on the same layout.

=================================================  ================  ================  ================
Figure                                             Release 1.2, R15  2.0 at 889 ps     2.0 at 800 ps
=================================================  ================  ================  ================
Setup slack, func, SS (ps)                         +8.3              +84.1             +21.8
Hold slack, func and shift, FF (ps)                +13.7             +15.5             +15.5
Setup slack, shift, SS (ps)                        +1,566.0          +1,640.1          +1,640.1
Hold left to the SoC at the clock pin (ps)         +14.5             +15.8             +15.8
Port registers from the insertion delay (ps)       11.4 (FF)         10.7 (SS)         10.7 (SS)
Insertion delay at SS (ps)                         232.1             228.1             228.1
Clock slew at the registers, TT (ps)               26.8              26.2              26.2
Static IR drop, VDD and VSS                        1.47%, 1.75%      1.60%, 1.38%      1.78%, 1.53%
Power of the workload at TT (mW)                   81.1              82.5              92.0
Cells after synthesis / placed                     44,428 / 55,928   44,837 / 55,242   44,837 / 55,242
Cell area after routing (um2)                      8,008.7           8,208.0           8,208.0
Utilization over the L, floorplan / final          53.3% / 56.9%     54.2% / 57.6%     54.2% / 57.6%
SLVT share                                         0%                0%                0%
Router and DRC violations                          0 and 0           0 and 0           0 and 0
Stock DRC markers, not judged                      74,072            74,504            74,504
Coverage of lines and branches                     99.4%, 99.0%      99.4%, 99.1%      99.4%, 99.1%
Mutants caught, all and control                    90.0%, 80.0%      86.7%, 80.0%      86.7%, 80.0%
Output samples per cycle                           0.3891            0.3887            0.3887
=================================================  ================  ================  ================

The release 1.2 figures are those of its sign-off at 889 ps, with 3.0 and 1.5 mW per macro for the IR drop.

5 Not checked
=============

The macros have typical views only, so every timing, power and IR figure that touches them is an estimate. The
sign-off DRC deck ran on 82 of the die's 408 windows, and the macros are black boxes to DRC and LVS. The rtl check
rests on random cycles for 261 of its 27,067 compare points, which ``make eq-final`` proves in full. Power leaves out
glitches, because the activity comes from a run without cell delays.
