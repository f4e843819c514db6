.. ============================================================
.. r17_slvt_trial.rst
.. Routed trials with SLVT swaps and no engine change
.. ============================================================

=====================================================
R17 Routed trials at 800 ps with SLVT and no engines
=====================================================

1 Runs
======

Two layouts measured how far the flow alone takes the RTL of release 1.2 at 800 ps, before any engine changed. Both
ran the flow of commit b6b11b6, with the swap stage (``flow/swap.tcl``) between the clock tree and routing, on 4
threads. The first took the RTL of release 1.2 as folded (commit 9d13c25). The second added the input port of commit
8433f04, in which ``s_axis_tvalid`` reaches only the two occupancy flops. The swap stage takes the worst path of every
endpoint under 8 ps of setup slack and swaps its data cells for their SLVT twins, pass by pass, up to 20% of the
cells.

The first layout stopped at the finish stage:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler list named LVT and RVT fillers only, and the SLVT implant needs its own. Commit 2eaeeac added the SLVT
fillers to ``flow/finish.tcl`` and the SLVT cells to the GDS merge. The second layout ran to GDS, and the sign-off
command checked it with ``--only placement,routing,drc,lvs,slack,clocks,electrical`` on the 1.25 GHz limits. Its RTL
checks were not run, because the layout was not that of the RTL in the sources by then.

2 Results
=========

The figures of each stage are listed below, from the stages' own summary lines and the sign-off report.

==========================================  ==================  ==================
Figure                                      RTL of 1.2          RTL of 1.2 and the
                                                                input port
==========================================  ==================  ==================
Setup WNS after the clock tree (ps)         -99.2               -90.8
Setup TNS after the clock tree (ps)         -113,207.8          -61,517.1
SLVT cells swapped, passes                  8,799 in 5          7,427 in 4
SLVT share of the cells                     16.3%               13.6%
Setup WNS after the swap (ps)               +8.4                +8.2
Setup WNS after routing and repair (ps)     +7.7                +15.6
Hold WNS after routing and repair (ps)      +15.6               +15.4
Sign-off setup and hold slack (ps)          not run             +19.3 and +15.4
Sign-off checks named in section 1          not run             all passed
==========================================  ==================  ==================

The sign-off DRC deck passed with the SLVT cells abutting LVT and RVT cells; it ran on 82 of the die's 408 windows,
and 75,041 markers in 15 rules that stock blocks break too were not judged by it.

3 Conclusion
============

The flow alone closes the RTL of release 1.2 at 800 ps with 14 to 16% SLVT, inside the planned 20%, but the clock
tree leaves a TNS of 61 to 113 ns for the swap to take back, and every figure rests on how many paths the swap reaches.
The RTL changes of run R18 were made first, as planned, and the swap stage stays in the flow for what they leave.

Not checked in these runs: the function of the netlists, power, IR drop, the views and the own checks.
