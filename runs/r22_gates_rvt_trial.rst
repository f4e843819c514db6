.. ============================================================
.. r22_gates_rvt_trial.rst
.. First clock gates, RVT stage and repair on global routes
.. ============================================================

==========================================================
R22 First clock gates, RVT stage and global-route repair
==========================================================

1 Runs
======

Two layouts ran from synthesis to GDS on 8 threads with the tree of R21 and three more changes: the first round of
register clock gates (the configuration registers, the sequencer's held state and the input buffer's data registers,
10 gates), the RVT stage on the routed layout (``flow/rvt.tcl``, between routing and the routed repair) and the setup
repair on global routes held to the cells of failing paths. The sign-off command measured both with ``--only
power,slack,clocks`` on the 1.25 GHz limits.

Layout P had the input buffer's gates enabled by the full entry terms, in which ``s_axis_tvalid`` passed three gates.
Its tree stage ended at -12.0 ps on that path alone:

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_in_port/u_head_gate/u_icg
                         267.5  267.5   clock network delay (propagated)
                         400.0  667.5 ^ input external delay
        2    1.9   25.1   42.4  758.0 ^ _053616_/Y (AND5x2_ASAP7_75t_L)
        2    1.2   16.3   26.2  784.1 ^ _053617_/Y (OR2x2_ASAP7_75t_L)
        1    2.9   24.8   30.0  814.1 ^ _053636_/Y (AO21x2_ASAP7_75t_L)
                         118.7  918.7   clock network delay (propagated)
                         -51.5  842.2   library setup time
                                -12.0   slack (VIOLATED)

The gate's clock arrives 149 ps ahead of the registers' mean, from which the port budget counts, and the gate's own
setup takes 51.5 ps. The swap stage then took 828 cells to SLVT. Layout P2 enabled the two gates by the port valid
alone (or the spare's move to the head, or reset) and kept each register's entry term behind its gate, so the port
valid passes one OR. The port traces of the 12 testbench runs stayed equal to those of release 2.0, and the swap stage
took 213 cells.

2 Results
=========

The figures are compared with R21 below.

=======================================  ===========  ===========  ===========
Figure                                   R21          P            P2
=======================================  ===========  ===========  ===========
Power at 800 ps (mW)                     90.910       89.788       90.174
Clock network (mW)                       4.610        4.307        4.577
Sequential (mW)                          10.280       9.521        9.635
Combinational (mW)                       11.805       11.773       11.777
Clock gates                              178          188          188
Hold buffers                             5,423        6,244        6,294
Repair buffers                           2,091        3,060        2,883
SLVT cells after the swap stage          17           828          213
Cells to RVT in the RVT stage            none         10,813       10,016
Setup at SS (ps)                         +9.1         +3.4         +11.1
Hold at FF (ps)                          +15.3        +14.8        +12.1
=======================================  ===========  ===========  ===========

The gates and the RVT stage together took about 0.7 mW from the registers. The two layouts differ by 0.4 mW with the
same changes but the input buffer's enables, and the netlists of P and P2 came from different syntheses (the estimate
missed 800 ps by 14 and 115 ps), so the difference between them is not read as the cost of the wider enables. Both
changes were kept, and P2's enables.

3 RVT stage
===========

On P2 the stage swapped 10,016 cells in seven passes, from slack above 212 ps down to 37 ps, and set back 560 cells of
paths that fell under the kept 12 ps. It still ended at -3.4 ps: a swapped flop loads its leaf of the tree
differently, which moves the clock of paths that hold no swapped cell, and the set-back does not reach those. The
routed repair after it closed them (+7.1 ps).

4 Not checked
=============

Only power, slack and clock checks ran; the own checks, hold left to the SoC and the 1.125 GHz grade were not run.
