.. ============================================================
.. interface.rst
.. Ports, streams and packets of saltarello_dnr
.. ============================================================

======================================
Saltarello-DNR interface specification
======================================

1 Ports
=======

The block has one clock, one synchronous reset, an input stream, an output stream, two status outputs and the scan
ports. All inputs are sampled and all outputs launched on the rising edge of ``clk``. The ports are listed below.

==================  ===  =====  =====  ======================================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ======================================================
clk                 in   1      South  Clock, 1.125 GHz
rst_n               in   1      South  Synchronous reset, active low
s_axis_tdata        in   128    West   Samples, motion records or configuration
s_axis_tuser        in   2      West   Packet type
s_axis_tlast        in   1      West   Last beat of a packet
s_axis_tvalid       in   1      West   Beat valid
s_axis_tready       out  1      West   Beat accepted when valid and ready are both 1
m_axis_tdata        out  80     South  Eight 10-bit output samples
m_axis_tuser        out  1      South  First beat of a plane
m_axis_tlast        out  1      South  Last beat of a tile
m_axis_tvalid       out  1      South  Beat valid
m_axis_tready       in   1      South  Beat taken when valid and ready are both 1
status_error        out  1      South  Sticky error, cleared by reset or a clear
status_idle         out  1      South  No tile, record or beat held
scan_en             in   1      South  Scan enable, 0 in functional mode
scan_in             in   16     South  Scan chain inputs
scan_out            out  16     South  Scan chain outputs
==================  ===  =====  =====  ======================================================

Both streams follow AXI4-Stream. A beat is transferred in each cycle in which valid and ready are both 1. Once valid,
an output beat holds its data until it is taken. ``s_axis_tready`` may fall while ``s_axis_tvalid`` is 0 or 1.

2 Input stream
==============

2.1 Packet types
----------------

``s_axis_tuser`` gives the type of the packet. It must be constant within a packet and is read on every beat. The
types are listed below.

=====  =====================  ========================================
TUSER  Packet                 Beats
=====  =====================  ========================================
0      Sample group           200
1      Motion records         38, or 46 for the first tile of a stripe
2      Configuration          2
3      Reserved               any, dropped
=====  =====================  ========================================

2.2 Sample group
----------------

A sample group packet carries one column group of 12 stripe columns for all four frames: the 50 rows -9 to 40 of
frame 0, then frames 1, 2 and 3. Each beat holds one row, sample ``j`` (stripe column ``-14 + 12g + j``) in bits
``10j + 9`` to ``10j``. Bits 127 to 120 are ignored. The groups of a stripe are sent in order from group 0.

2.3 Motion records
------------------

A record packet holds the records of one tile in block issue order (specification section 3.2), two records a beat,
the earlier in bits 63 to 0. The upper half of the last beat of a 91-record packet is ignored. The fields of a record
are listed below.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
4:0      vx1         Horizontal vector to frame t-1, signed
11:8     vy1         Vertical vector to frame t-1, signed
20:16    vx2         Horizontal vector to frame t-2, signed
27:24    vy2         Vertical vector to frame t-2, signed
36:32    vx3         Horizontal vector to frame t-3, signed
43:40    vy3         Vertical vector to frame t-3, signed
55:48    noise       Noise level, unsigned
=======  ==========  ===================================================

Other bits are ignored. A horizontal vector outside -8 to 8 or a vertical vector outside -3 to 3 is clamped to the
range and sets ``status_error``.

2.4 Configuration
-----------------

A configuration packet has two beats. Its fields are listed below. Other bits are ignored.

====  =======  ===========  ==============================================
Beat  Bits     Field        Meaning
====  =======  ===========  ==============================================
0     7:0      width        Tiles a stripe, 1 to 255
0     15:8     height       Stripes a plane, 1 to 255
0     16       bypass       Copy the tile unchanged
1     7:0      w0           Class 0 weight, in quarters
1     15:8     w1           Class 1 weight
1     23:16    w2           Class 2 weight
1     31:24    w3           Class 3 weight
1     32       clear_error  Clear ``status_error`` (from release 1.2 on)
====  =======  ===========  ==============================================

A configuration takes effect for the first tile whose record packet starts after its last beat (specification
section 6).

``clear_error`` exists from release 1.2 on. A configuration packet that takes effect with ``clear_error`` at 1
clears ``status_error`` (section 4); the rest of the packet takes effect as it would with the bit at 0, so a sender
that wants only the clear repeats the set in force. A packet that is dropped (section 2.6: short, long, or a width or
height of 0) clears nothing and sets ``status_error``. Release 1.1 ignores the bit like every other bit outside the
fields. From release 1.2 on the bit is a field: a sender drives it to 0 in every configuration packet except one
that is meant to clear, since a sender that fills unused bits at random would clear errors that it has not read.

2.5 Order
---------

For every tile, in tile order, the sender sends the configuration packet if any, then the tile's record packet, then
the sample groups that the tile reads and that have not yet been sent. Tile ``j`` of a stripe reads up to stripe
column ``32j + 45``, which is in group ``(32j + 59) div 12``. With this order the block never waits for a record that
stands behind a sample group it cannot yet accept. Records sent after their tile's sample groups can stop the stream
for ever, because the window ring cannot free a group that an unissued block still needs. A configuration packet may
also come between any two other packets.

2.6 Malformed packets
---------------------

A packet whose ``tlast`` comes before its length is completed with zero beats. At most one more beat is accepted
after the short packet's last beat, and ``s_axis_tready`` is then 0 until the completion ends. The completion supplies
at most one zero row of a sample group or one zero record a cycle, and it waits while fetch reads use its memory. A
packet that runs past its length has its extra beats accepted and dropped up to its ``tlast``. Both set
``status_error``, and a long packet raises the error on the last beat of its length, which lacks ``tlast``. A
configuration packet is the exception: it is dropped whole and the old set stays in force. A reserved packet is
accepted, dropped and sets ``status_error``.

3 Output stream
===============

Each tile leaves as 128 beats in raster order: beat ``4y + b`` holds row ``y``, columns ``8b`` to ``8b + 7``, sample
``j`` in bits ``10j + 9`` to ``10j``. ``m_axis_tlast`` marks the tile's last beat and ``m_axis_tuser`` the first beat
of the first tile of a plane. Tiles leave in input order. While ``m_axis_tvalid`` is 0, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` hold the last beat sent since reset, so an idle output does not toggle. Before
the first beat after a reset they hold undefined values.

A tile leaves once all of its blocks have been blended, so the latency from an input beat to its output samples
depends on the stream's order and pauses and is not fixed at the ports. Release 2.0 delivers each block's rows to the
blend one cycle earlier and drains each word two cycles later than release 1.2 (specification, sections 4.2 and 12),
so a tile's first output beat comes one cycle later. In the four-state reset run, in which one tile follows a reset
with no pause and no back-pressure, it comes 3,727 cycles after the first beat of the configuration packet that
precedes the tile's records, against 3,726 in release 1.2.

4 Status
========

``status_error`` rises on any malformed packet or clamped vector and stays 1 until reset or, from release 1.2 on,
until a configuration packet takes effect with ``clear_error`` at 1 (section 2.4). ``status_idle`` is 1 when the
skid buffers are empty, no record, sample group or configuration packet is partly received, no tile's records are
held and no tile is blended or drained.

``status_idle`` is registered, so it shows the state of the previous cycle. Its edges are listed below. For a beat,
edge 0 is the edge at which the beat is transferred. For ``rst_n``, edges are counted as in section 5. A rise happens
only when no record, sample group or configuration packet is partly received and no tile is held after the beat, and
never before edge 260 after the release of a reset. When the rules for the last output beat and the last input beat
both apply, the later edge holds.

==================================================================================  ======  ====
Event                                                                               Change  Edge
==================================================================================  ======  ====
Input beat accepted while ``status_idle`` is 1                                      Falls   1
Last output beat of the last tile held is taken                                     Rises   1
Last beat of a configuration packet, or any beat of a reserved packet, is accepted  Rises   2
``rst_n`` falls while ``status_idle`` is 1                                          Falls   4
``rst_n`` rises and no beat is accepted before the rise                             Rises   260
==================================================================================  ======  ====

``status_error`` is registered too. Counted as for ``status_idle``, with edge 0 the edge at which the last beat of the
clearing configuration packet is transferred, it falls at edge 1 when no earlier beat waits in the skid buffer; each
cycle in which that beat waits behind an earlier beat that the block cannot yet take moves the fall one edge later.
An error raised in the cycle in which the clear takes effect wins, and ``status_error`` stays 1. Each error source
acts on the beat at the head of the skid buffer, as the clear does, so from the ports an error comes at the nearest
two cycles before the clear, with the packet's first beat between them, or one cycle after it. A record or sample
group beat can wait at the head for any number of cycles while fetch reads use its memory or its record slot is held
(section 6), so the errors of these packets have no fixed edge. Errors and clears act in stream order. A clearing
packet while ``status_error`` is 0 changes nothing. After ``rst_n`` falls, ``status_error`` falls at edge 4, as
``status_idle`` does. In release 1.1, ``status_error`` falls only with reset.

The rise after reset waits for the clear of the blend memories (specification section 7.1). A packet that is completed
with zero beats (section 2.6) holds ``status_idle`` at 0 until the completion ends, and no edge is given for that rise.

5 Reset at the ports
====================

Reset is taken at the ``rst_n`` port register and reaches the logic two cycles later (specification section 7.1).
From the cycle in which the port register holds reset until the cycle in which the logic has left it,
``s_axis_tready`` and ``m_axis_tvalid`` are 0, so no beat is accepted or emitted. A beat offered in the first cycle
after that is accepted normally.

Counted in rising edges of ``clk``, with edge 1 the first edge at which the port register samples the new level of
``rst_n``: after ``rst_n`` falls, no handshake completes from edge 2 on; after it rises, none completes up to edge 3,
and a beat offered from then on is accepted at edge 4. A tile that was in flight is lost, and the sender starts again with a configuration
if it needs one, then the records of the first tile of a stripe.

6 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is listed below.

====================================================  =================================================================
Requests                                              Outcome
====================================================  =================================================================
Window read by fetch and input write, one memory      The read is made and the input beat waits. Both never address
                                                      the same group, because a group is written only when no fetched
                                                      block reads it
Blend read-modify-write and drain read or clear       The read-modify-write is made and the drain waits. They never
                                                      address the same word, because a block is issued only into a
                                                      drained slot
Cube read and cube write                              Fixed schedule. A word is read at least one cycle after its write
                                                      and rewritten two blocks later, after its last read
Configuration packet and tiles in flight              Order is fixed by the record packet. Tiles whose records started
                                                      earlier keep their set
Record packet and a full vector memory                The packet waits until the tile two before it has issued its
                                                      last block
Output back-pressure and blending                     Blending goes on. Issue stops when both slots are undrained
====================================================  =================================================================
