.. ============================================================
.. r11_release.rst
.. Release run of release 1.0
.. ============================================================

==============================
R11 Release run, release 1.0
==============================

1 Run
=====

A fresh clone of commit bb0a518 was made in the project's work area with an empty build folder and built by
``make signoff`` and then ``make views``, with 8 cores for the flow and 4 for the sign-off. The two took 34 and 4
minutes. The flow reached GDS with a setup WNS of +8.8 ps at SS on its own extraction, and the layout is the same as
that of R09 (same ``final.def``). In the same clone the sign-off command then ran once with ``--record``, which wrote
``runs/signoff.csv``, and once with ``--release``.

2 Sign-off
==========

The whole sign-off ended SIGNOFF PASS with 29 checks passed. The lock check compared the locked limits in this clone.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run ended as below.

.. code-block:: text

   signoff run signoff/saltarello_dnr.toml --release -j 4
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing open and nothing left unrun. Its control mutants read 16 of 20
(80%), against 17 of 20 with one set aside in the first run: the mutant prover did not settle the transpose cell's
write enable within its time this time, so that mutant counted as a survivor. Both readings meet the 70% bar.

3 Own checks and views
======================

Every own check passed on the final layout, and every view was written and checked. Their lines read:

.. code-block:: text

   utilization: PASS, 53.3% within 1.0 points of 54.0%
   slvt: PASS, SLVT share 0.0% of 51972 cells, limit 32%
   slices: 3108 registers, largest distance 0.000 um, limit 1.0 um
   clock: port registers within 12.9 ps of the insertion delay 230.2 ps, limit 30 ps
   SCAN PASS: 16 chains flushed over 624 cycles at 4.0 ns
   RESET4 PASS: no control output unknown from cycle 4 after reset to the end
   eqcheck: Verdict: EQUIVALENT (routed netlist against the RTL, scan_en at 0)
   lef: PASS, build/views/saltarello_dnr.lef
   lef: PASS, build/views/saltarello_dnr_overlap.lef
   arcs: PASS, 488 arcs, 437 within 3.0 ps, 51 pessimistic by their shared inputs (SS)
   arcs: PASS, 488 arcs, 430 within 3.0 ps, 58 pessimistic by their shared inputs (FF)

The clock-report and port-register checks on their broken inputs failed as they must. ``scripts/macro_paths.tcl`` on
the final layout gives +26.7 ps for the worst macro-launched path at SS and +19.8 ps of hold into a macro at FF.

4 Figures
=========

The figures of the release are listed below, from the sign-off report unless marked.

=====================================  ======================  ==========================
Figure                                 Value                   Limit
=====================================  ======================  ==========================
Setup slack, func, SS                  +14.0 ps                0 or more
Hold slack, func, FF                   +8.1 ps                 0 or more
Setup slack, shift, SS                 +1,612 ps               0 or more
Insertion delay, skew at SS            230.2 ps, 18.6 ps       none
Port registers against the mean        12.9 ps                 30 ps
Clock slew                             23.2 ps                 60 ps
Static IR drop, VDD and VSS            1.49%, 1.53%            3% per rail
Router violations, DRC rules failed    0, 0                    0
Die                                    236.574 x 160.110 um    37,878 um2
Cells after synthesis, placed          44,428, 51,972          about 50,000 placed
Cell area                              7,688 um2               none
Utilization over the L, final          55.9% (own check)       none
Wire length                            369,579 um              none
Power, workload at TT                  81.5 mW, an estimate    none
                                       (57.5 mW macros)
Lines and branches covered             99.4% and 98.8%         90%
Mutants caught                         90.0%, control 85.0%    85% and 70%
Gate-level runs                        22 of 22                every run passes
Output samples per cycle               0.389                   at least 0.335
=====================================  ======================  ==========================

5 Not checked
=============

The memory macros have typical views only, so every figure that touches them is an estimate. Six mutants survive and
are explained in ``tb/README.rst``. The sign-off rtl check rests on random cycles for 1,964 compare points, which
``make eq-final`` proves in full. Sign-off reads gates whose inputs share one net by their tables, one input at a time
(run R10). The timing views were checked at SS and FF only, and the TT model is written but not compared. The DRC
deck ran on 82 of the die's 408 windows, as sign-off draws them, and 73,670 markers in 16 rules that stock blocks
break too were not judged by it. The macros are black boxes to DRC and LVS, taken as their LEF pins.
