.. ============================================================
.. integration.rst
.. Notes for placing saltarello_dnr in the SoC
.. ============================================================

================================
Saltarello-DNR integration notes
================================

1 Block
=======

``saltarello_dnr`` is a flat hard block with one clock, one synchronous reset and one supply pair. The SoC places four
copies, one for each encode pipe. The ports, packets and stream rules are given in the interface specification, and
the function, schedule and floorplan in the block specification.

2 Outline and pins
==================

The block is an L. Its bounding box and the notch at the upper right, which belongs to the lookahead motion-estimation
block, are given in the block specification, section 9.2. No row, cell, pin or signal wire of the block lies in the
notch, so the neighbour may be placed into it up to the notch edges. The pins lie on two edges, listed below.

==========  =====================================================================================
Edge        Pins
==========  =====================================================================================
West        ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
South       ``clk``, ``rst_n``, the ``m_axis_*`` output stream, ``status_error``, ``status_idle``,
            ``scan_en``, ``scan_in``, ``scan_out``
==========  =====================================================================================

Signals of the block use M1 to M7. The chip grid runs on M8 and M9, and the block's supply pins are its M9 straps, so
the chip grid connects to the block from above.

3 Timing budgets
================

The block is closed against the budgets below, counted from the mean clock arrival at its registers. The SoC must
meet the other side of each budget.

=====================================  ========================  =============================================
Interface                              Inside the block          Outside the block
=====================================  ========================  =============================================
Input stream, ``m_axis_tready``,       889 - 445 ps              445 ps from the reference-fetch engine, which
``rst_n``, ``scan_in``                                           sits beyond the neighbour
Output stream, ``s_axis_tready``,      889 - 356 ps              356 ps to the adjacent encoder core
status, ``scan_out``
Shift mode, all ports                  50% in, 60% out of 4 ns   50% in, 40% out
=====================================  ========================  =============================================

Every input goes to a register and every output comes from a register, through at most a buffer. Inputs are modelled
as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading 5 fF.

4 Clock, reset and test
=======================

``clk`` runs at 1.125 GHz in functional mode and 250 MHz in scan shift. Hold is closed at the fast corner with 8 ps of
uncertainty. ``rst_n`` is synchronous to ``clk``, so the SoC must drive it from a reset synchronizer of the ``clk``
domain. Each copy is reset on its own. A reset of one copy loses the tile in flight in that copy, and its sender must
start again with the records of the first tile of a stripe (interface specification, section 5).

``scan_en`` must be 0 in functional mode. In shift mode it is 1 and the 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, about 495 flops each. The chains invert every other bit, because the kit's scan flop has only an
inverted output.

5 Power
=======

The block has one supply, VDD and VSS. Its static IR drop is held to 3% per rail with 3.0 mW for each 256x128 memory
and 1.5 mW for each other memory, fed at its M9 straps. The drop of the chip grid above the block adds to the block's
own, so the SoC must share the SoC's IR limit between the chip grid and the blocks.

6 Views
=======

``make views`` writes the hand-off views into ``build/views``: the GDS, the abstract LEF, Liberty timing views at the
slow and fast corners (each written in a session of its own, from constraints without the driving cell, so that no
corner takes another's delays), the netlist, the SPEF of each corner and the SDC of each mode. The memory macros have
typical views only, so every figure that rests on them is an estimate.
