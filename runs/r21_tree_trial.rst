.. ============================================================
.. r21_tree_trial.rst
.. Clock tree rebuilt on the release 2.0 placement
.. ============================================================

===================================================
R21 Clock tree rebuilt on the release 2.0 placement
===================================================

1 Runs
======

The clock tree was rebuilt as a trial on the placement of release 2.0 before anything else changed. Every trial started
from the spare stage's database of the release run R19 (commit e6deda1, final DEF SHA-256 d8c4b7b2...), so the RTL,
placement, scan chains and spare islands were those of release 2.0. Ten settings were first compared at the tree stage
on 3 or 4 threads. Section 2 lists the eight whose figures were kept, and those of trials c and g were not recorded. The
one kept was then run to GDS with the flow of release 2.0 after the tree, and the sign-off command measured it with
``--only power,slack,clocks,electrical`` on the 1.25 GHz limits.

At the tree stage the clock power was read from the router's own power report at TT with placement parasitics and
default activity, which counts every gated branch as toggling. It serves only to compare trees. Sign-off's power
check with the workload decided.

2 Settings at the tree stage
============================

The settings and their results at the tree stage are listed below. Latency and skew are the tree builder's own
figures at the slow corner, leaf slew is the largest at a register, and hold buffers count all that the tree stage's
repair had added by its end.

=====  =======  ========  ====  =========  ============  =========  ==============  ==========  ============  ==========
Trial  Root     Slew aim  Size  Span (um)  Latency (ps)  Skew (ps)  Leaf slew (ps)  Clock (mW)  Hold buffers  Setup (ps)
=====  =======  ========  ====  =========  ============  =========  ==============  ==========  ============  ==========
R19    BUFx24   none      none  none       232 to 241    8.7        36.7            10.1        3,435         +12.3
a      BUFx24   50        24    40         213 to 231    18.0       49.9            9.12        4,792         +1.6
b      BUFx24   60        30    50         244 to 261    17.0       56.3            9.11        4,097         +2.8
d      BUFx24   45        32    60         241 to 260    19.4       43.8            9.03        4,043         +3.2
e      BUFx24   45        32    60         233 to 252    18.9       44.1            9.22        3,939         +2.3
f      BUFx24   55        32    60         245 to 257    12.0       55.0            8.83        3,628         -7.6
h      BUFx6f   45        32    60         250 to 266    15.8       45.4            7.60        3,410         +7.2
i      BUFx12f  45        32    60         221 to 234    13.5       44.4            8.38        4,071         +0.3
j      BUFx4    50        32    60         313 to 329    15.8       50.7            8.20        4,158         +2.4
=====  =======  ========  ====  =========  ============  =========  ==============  ==========  ============  ==========

Trials a, b and d had the first form of the macro feed, and the others the final one (section 3). Trials e and f
took BUFx24 out of the trunk list, which changed nothing: the 179 BUFx24 that stayed were the root buffer, which the
tree builder also puts on the net behind each of the 178 clock gates, where each drove about 16 flops. A leaf-size
root buffer (trial h) removed them and gave the lowest clock power, the fewest hold buffers and the best setup among
the trials. A slew aim of 55 ps (trial f) missed setup by 7.6 ps and left hold at 6.1 ps after the tree stage's
repair, so the aim stayed at 45 ps.

3 Macro feed
============

The feed of each macro's clock buffer is chosen by arrival, at 5 ps ahead of the registers' mean at the slow corner.
Its first form took the nearest load pin of a tree net within 6 ps of the target and otherwise the one closest in
time. The tree built here is shallow, no net lay in the window, and the fallback fed every macro from one net up to
209 um away: trial a clocked the blend memories 46 to 53 ps after the registers' mean. The final form weighs a
picosecond off the target as 3 um of wire and then chooses each feed again from the delay measured on the first
choice, up to three times. In trial h the memories came within -10.7 to +14.3 ps of the target lead.

4 Trial h to GDS
================

The figures of sign-off's runs are compared with those of the R19 layout below (R20 for the power).

=======================================  ===========  ===========
Figure                                   R19 / R20    R21 (h)
=======================================  ===========  ===========
Power at 800 ps (mW)                     92.028       90.910
Clock network (mW)                       5.683        4.610
Sequential (mW)                          10.231       10.280
Combinational (mW)                       11.889       11.805
Tree buffers                             788          638
Tree buffers, BUFx24                     201          6
Hold buffers                             5,354        5,423
Hold buffers (mW)                        0.683        0.799
Repair buffers                           2,992        2,091
Repair buffers (mW)                      1.696        1.334
Setup at SS, worst path (ps)             +21.8        +9.1
Hold at FF (ps)                          +15.5        +15.3
Insertion delay at SS (ps)               228.1        248.8
Port registers' skew (ps)                10.7         16.6
Clock slew at TT (ps)                    26.2         35.7
=======================================  ===========  ===========

The worst setup path at 800 ps is captured at a blend memory (``u_blend/g_update[0].read_word[118]`` to
``u_blend/u_blend0/u_macro/wd_in[126]``, +9.1 ps), so the group captured at the macros is positive and every other
group has more. The tree saved 1.07 mW of clock power; the 69 more hold buffers cost 0.12 mW. The repair buffers fell by
900 because the repair on global routes found nothing to mend (+0.5 ps before it), where in R19 it had sized every
cell for 18 endpoints. The tree was kept. The skew bound (20 ps) and the hold margins (16, 16 and 12 ps) were not
changed.

5 Not checked
=============

Only the power, slack, clock and electrical checks of the 1.25 GHz grade were run on the trial layout, and the own
checks not at all. Hold left to the SoC was not measured on it.
