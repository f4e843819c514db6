.. ============================================================
.. r23_gates_trial.rst
.. Second round of clock gates, routed trial
.. ============================================================

=============================================
R23 Second round of clock gates, routed trial
=============================================

1 Run
=====

The RTL of the release candidate (commit 6f9ccae) added 12 clock gates on the groups that the workload ranking of
R20 put first among the free-running ones: the temporal stage's pending tokens, thresholds and read settings, the
drain's output, spare, assembly and read-beat registers, and the fetch's frame and engine offsets (655 flops, section
7.2 of the specification). The drain's output and spare gates take ``m_axis_tready`` through one AND and one OR, and
their data inputs no longer see the port. The layout ran from synthesis to GDS on 10 threads with the flow of R22, and
the sign-off command measured it with ``--only power,slack,clocks,electrical`` on the 1.25 GHz limits. The testbench,
the port traces against release 2.0, the four-state runs and the reset run passed on that RTL beforehand, and the
sign-off function checks (``--only lock,design,bench,coverage,mutants``) caught 28 of 30 mutants and 17 of 20 in
control logic.

2 Results
=========

The figures are compared with R20 and P2 of R22 below.

=======================================  ===========  ===========  ===========
Figure                                   R20 (2.0)    R22 P2       R23
=======================================  ===========  ===========  ===========
Power at 800 ps (mW)                     92.028       90.174       89.255
Clock network (mW)                       5.683        4.577        4.216
Sequential (mW)                          10.231       9.635        8.853
Combinational (mW)                       11.889       11.777       11.978
Clock gates                              178          188          200
Hold buffers                             5,354        6,294        7,010
Hold buffers (mW)                        0.683        0.816        1.020
Repair buffers                           2,992        2,883        2,346
SLVT cells                               0            211          539
RVT share of logic cells (%)             52.6         65.5         72.2
Setup at SS (ps)                         +21.8        +11.1        +9.6
Hold at FF (ps)                          +15.5        +12.1        +14.3
Insertion delay at SS (ps)               228.1        not read     260.7
Port registers' skew (ps)                10.7         not read     18.3
Clock slew at TT (ps)                    26.2         not read     28.7
=======================================  ===========  ===========  ===========

The second round took another 0.8 mW from the registers. The hold buffers grew by 1,656 over release 2.0 (0.34 mW):
3,435 to 4,708 at the tree stage, where the 22 new gates' branches are balanced against the free tree, and 1,396 to
1,316 in the routed repair, which followed the RVT stage. The candidate met the target with 0.7 mW to spare and was
released unchanged (R24).

The counts of the layout stages (``make buffer-counts``) were:

.. code-block:: text

   stage       hold buffers  repair buffers   rebuilt logic    port buffers             LVT             RVT            SLVT
   place                  0           2,381             560             212          22,720          24,485               0
   cts                4,708           2,346           1,103             212          26,590          27,249               0
   swap               4,708           2,346           1,103             212          26,081          27,204             554
   route              5,694           2,346           1,103             212          26,056          28,227             542
   rvt                5,694           2,346           1,103             212          15,072          39,211             542
   eco                7,010           2,346           1,103             212          15,073          40,529             539

3 Not checked
=============

The own checks, hold left to the SoC and the 1.125 GHz grade were not run on this layout; the release run R24 ran them.
