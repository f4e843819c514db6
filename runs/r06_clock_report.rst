.. ============================================================
.. r06_clock_report.rst
.. Own clock report brought in line with sign-off
.. ============================================================

=====================================
R06 Own clock report against sign-off
=====================================

1 Run
=====

The own clock report (``make clock-report``) was run again on the routed layout of R04, kept unchanged in
``/var/cache/saltarello_dnr/r04_flow``, and compared with the clocks check of the R04 sign-off run. On that layout the
report read a mean arrival of 266.6 ps and 30.6 ps of skew at the registers, against 231.6 ps and 19.7 ps at sign-off,
and put the worst port register 16.0 ps from the mean, against 9.9 ps. Every figure here is at the slow corner (SS) in
the functional mode.

2 Cause
=======

Two differences in method account for the whole gap. The report took the late arrival at each register, with the 5%
late derate of the constraints, while sign-off takes the arrival midway between the early and late edges. The report
also read the router's own SPEF, while sign-off extracts the layout afresh with the kit's rules
(``rcx_patterns.rules``, cut resistances from the platform's ``setRC.tcl``). The router's SPEF holds 13% more
capacitance on the 252 leaf nets and 60 to 80% more on the trunk, where it also has less resistance (on the root net
54.7 fF and 1,148 ohm against 33.1 fF and 3,533 ohm). It moves every arrival later by 10 to 24 ps, and the
far registers most, so the skew grows as well.

Each cause was isolated in a separate timing session of the R04 layout, and the results are listed below.

==============================================  ===============  ========  ========================
Arrival and parasitics                          Mean arrival     Skew      Worst port register
==============================================  ===============  ========  ========================
Late, router's SPEF (R04 report)                266.6 ps         30.6 ps   16.0 ps
Midway, router's SPEF                           248.0 ps         31.8 ps   17.1 ps
Late, kit extraction                            249.9 ps         18.7 ps   8.6 ps
Midway, kit extraction                          231.6 ps         19.7 ps   9.9 ps
==============================================  ===============  ========  ========================

The other suspects made no difference. Sign-off's libraries (RVT and LVT, with sequential views whose clock-gate arcs
carry no ``when`` condition) gave the same arrival at every register as the report's (LVT, RVT and SLVT as shipped),
exactly. Both read ``constraints/func.sdc``, so the clock port has the same ``BUFx4_ASAP7_75t_L`` driver, input slew
and derates. The corner was SS in both.

The port registers differed too. The report left the scan ports out and kept one path for each output, so it found 421
port registers where sign-off finds 450. The 29 it missed are 14 registers after ``scan_in``, 14 before ``scan_out``
and ``u_in_port/fill_hold``, a second register in the fan-in of ``s_axis_tready``. None of them was the worst on R04.

3 Fix
=====

The report now measures what sign-off measures. A routed layout is extracted with the kit's rules in the report's own
session and read back, and a layout with a tree but no routing still uses parasitics estimated from placement. The
arrival at each register is the mean of its early and late arrival. The insertion delay is the mean over the
registers, macros and clock gates left out, and the skew is the spread over the same registers. Port registers are
the registers that capture from any data input and every register in the fan-in of any output, scan ports included,
and each must lie within 30 ps of the insertion delay.

The report also fails now when a clock net has no or partial parasitics after extraction. ``CLOCK_SPEF`` is no
longer read, the extracted SPEF is written to ``build/checks/layout``, and the run takes about 80 s on four threads,
so the clock targets have a time-out of 300 s. The expected line of ``clock-port-bad`` had been cut at its comma by
make, so any failure matched; it now names the port register.

4 Results
=========

The new report on the R04 layout gave the lines below.

.. code-block:: text

   clock: /var/cache/saltarello_dnr/r04_flow/final.def, propagated, extracted with the kit's rules, 1 cells on the root net
   clock: group                  pins    min ps   mean ps    max ps   skew ps   to mean
   clock: registers              7922     222.7     231.6     242.4      19.7      10.8
   clock: macros                    9     230.0     242.7     253.7      23.8      22.1
   clock: port registers          450     222.7     230.8     241.5      18.8       9.9
   clock: port registers within 9.9 ps of the insertion delay 231.6 ps, limit 30 ps, worst u_in_port/spare_user[1]$_DFFE_PP_/CLK

Sign-off's clocks check of R04 reads as follows.

.. code-block:: text

   port_skew/func/SS/clk  0.0098789 ns (at most 0.04445), u_in_port/spare_user[1]$_DFFE_PP_/CLK at 0.2415,
                          mean 0.2316; 0 of 450 port registers over
   clock_latency_ns 0.23161814756374652, clock_skew_ns 0.01972299999999999

The SPEF written by the report is the same file as sign-off's ``parasitics/SS.spef`` but for its date line, and with
that SPEF the midway arrival at each of the 7,922 registers equalled sign-off's to 0.001 ps. The figures before and
after are listed below.

=====================================  ===============  ===============  ===============
Figure, R04 layout, SS                 Report before    Report after     Sign-off
=====================================  ===============  ===============  ===============
Insertion delay (mean at registers)    266.6 ps         231.6 ps         231.6 ps
Skew at the registers                  30.6 ps          19.7 ps          19.7 ps
Worst port register from the mean      16.0 ps          9.9 ps           9.9 ps
Port registers                         421              450              450
Worst port register                    spare_user[1]    spare_user[1]    spare_user[1]
=====================================  ===============  ===============  ===============

Both broken inputs still fail with their own lines. ``clock-port-bad`` reports the drain's output valid register
218.3 ps from the insertion delay of 231.6 ps (244.4 ps from 266.6 ps before), and also the root net without full
parasitics, since the moved pin has no wire. ``clock-report-bad`` reports 1 of 7,931 clock pins reached by no clock.
On the tree-only layout (``cts.def``) the report runs with estimated parasitics.

5 Not checked
=============

The report times SS alone, and sign-off also judges TT and FF, where R04 gave 6.9 and 6.6 ps for the worst port
register. Which extraction is nearer the silicon was not judged, so the 16 ps between the two is a question for the
flow's timing, which still uses the router's SPEF. No broken input moves a register on a scan port, so the wider
port-register set is shown only by its count and names matching sign-off's.
