.. ============================================================
.. r33_release.rst
.. Release 3.2 sign-off: twelve bench runs
.. ============================================================

=====================================================
R33 Release 3.2 sign-off, both outlines
=====================================================

1 Run
=====

Run R32 left release 3.2 at SIGNOFF OPEN on one item: its testbench gave the shortest reset a run of its own,
``reset_short``, beside ``reset_mid``, and the sign-off design check allows twelve bench runs, not thirteen. The
testbench now plays the shortest reset inside ``reset_mid``: after power-on reset and 192 output beats of
``workload``, ``rst_n`` is low for three edges with a beat still offered, ``workload`` is offered again from its
first beat, and after 192 of its output beats a reset of 10 cycles at the same point is followed by ``restart``.
``design.json`` and the run list of ``make bench`` lost ``reset_short``, and the pending row went with it. The RTL,
constraints and flow are those of run R32.

Before the run, ``reset_mid`` was built with release 3.1's RTL (tag ``v3.1``) and the new testbench. It failed on the
forward engine's ``depth`` assertion in ``u_dct_row.u_engine`` after the 3-cycle reset (cycle 6,609, with 2,126 of
4,646 input beats taken), and it ends BENCH PASS on release 3.2's RTL. ``make bench`` passed its 13 runs (the twelve
sign-off runs and ``slot_reuse``) in 3.5 s together.

Release 3.2 was then built from a fresh clone of commit 03624cc with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` (58 minutes on 8 threads, both layouts side by side on 4 threads each), exit code 0. The
last lines of the three sign-off runs and of the DEF comparison are below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 75 s
   PASS  bench        15 of 15 items passed, 524 s
   SIGNOFF PASS saltarello_dnr_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        15 of 15 items passed, 664 s
   SIGNOFF PASS saltarello_dnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        15 of 15 items passed, 836 s
   SIGNOFF PASS saltarello_dnr_rect: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   def-compare: build/flow/final.def equals the recorded final DEF of the L (6894a5b4cb1f...)
   def-compare: build/flow_rect/final.def equals the recorded final DEF of the rectangle (a189a824776b...)

The three configurations are signed off. The goals passed in each, among them the workload power at most that of
release 3.0 and, at 800 ps, setup of at least 5 ps. With ``--record`` the figures went to ``runs/signoff.csv``, and
the file that the run wrote equals the committed one, so every recorded figure is that of run R32. The lock check was
not applicable in the clone; ``signoff lock`` in the working tree passed on all 8 locked files.

2 Figures
=========

Both final DEFs equal those of run R32, so the layouts and every figure of R32's table (record R32, section 2) stand.
The figures that the bench gives did not change either: ``bench_cycles`` comes from the workload run, 17,878 cycles,
and 0.3887 output samples per cycle. Coverage was 99.45% of lines and 98.25% of branches, and 28 of 30 mutants (93.3%)
and 17 of 20 control mutants (85.0%) were caught, with the five survivors of the tests README, section 1.

Every own check of both outlines passed in the run, with R32's figures: utilization at the floorplan 53.9% (L) and
59.9% (rectangle), SLVT 103 and 276 cells, slice displacement 0.000 um, 16 chains flushed, port registers 9.3 and
11.3 ps from the insertion delay, 8,528 register data pins timed in shift mode in each outline, and 10.61 ps of hold
left to the SoC in the L with the netlist.

3 Views and release run
=======================

In the same clone, after the record run: ``make views`` wrote and checked the views of both outlines (LEF checks
pass; the port-arc checks pass on 488 arcs at each corner and grade), ``make lef-compare`` found both abstracts equal
to release 3.0's but for the header line, ``make views-power`` gave 89.07 mW (L) and 88.49 mW (rectangle) with drops
of 1.64% / 1.86% and 2.13% / 2.11%, and ``make top-hold`` with each outline's FF timing model left 10.61 ps (L) and
10.93 ps (rectangle) to the SoC at its clock pin, the rectangle's set by the model's early output window.

The release run of the sign-off command (``signoff run --release``, each configuration in a folder of its own, 4
threads each) then passed on all three, its record check comparing the figures just recorded. Each report gives
``release: true``. The last lines of each run are below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS saltarello_dnr_rect: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

4 Not checked
=============

The memory macros have typical views only, so every figure that touches them is an estimate. The sign-off DRC deck ran
on sampled windows. Whether sign-off's electrical check applies the memories' 227 ps input limit was not settled;
the flow's own timer measures those pins (worst 183.8 ps in the L and 195.0 ps in the rectangle in this run). The
worst hold at FF, +9.8 ps in the L and +9.5 ps in the rectangle, stays under the ECO stage's 12 ps margin, and why
the rectangle's FF model is 14.5 ps more pessimistic than its netlist at the output window was not traced.
