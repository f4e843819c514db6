.. ============================================================
.. specification.rst
.. Saltarello-DNR block specification
.. ============================================================

==================================
Saltarello-DNR block specification
==================================

1 Design
========

Saltarello-DNR is the motion-compensated 3D-DCT denoising prefilter of one encode pipe. It is hardened as one flat
ASAP7 block, ``saltarello_dnr``, with one clock ``clk``. One layout serves two speed grades, 1.25 GHz (800 ps) and
1.125 GHz (889 ps), both closed at the slow corner (section 12). One instance filters one 4K 10-bit 4:2:0 stream at
30 frames per second.

A plane is processed in 32x32 output tiles, left to right along 32-row stripes. Every 8x8 block is processed on four
grids, offset diagonally by 0, 2, 4 and 6 samples. The block and its counterparts in the three previous frames, found
by the block's integer vectors, form an 8x8x4 group. The group is transformed by the HEVC 8-point integer DCT on rows
and then columns and by the HEVC 4-point transform along time. Each coefficient is hard-thresholded at a class weight
times the block's noise level, and the non-zero coefficients are counted. The inverse transform is computed for the
current frame only. The result is weighted by the rounded reciprocal of the non-zero count and added into per-sample
weighted sums and weight sums. An output sample is the weighted sum divided by the weight sum, rounded half up and
clipped to 10 bits.

The block is bit-exact against the reference model (``model/dnr_model.py``). Where this document and the model
disagree, the model is corrected to this document.

The ports, packet layouts and stream rules are given in the interface specification. This document gives the
function, the arithmetic, the block order, the schedule of the pipeline, the memories, reset and test, and the sizes
that follow from them.

2 Arithmetic
============

2.1 Transforms
--------------

The 8-point matrix ``C8`` and the 4-point matrix ``C4`` are those of HEVC. Row ``u`` of each is listed below.

====  ====================================
Row   C8[u][0..7]
====  ====================================
0     64  64  64  64  64  64  64  64
1     89  75  50  18 -18 -50 -75 -89
2     83  36 -36 -83 -83 -36  36  83
3     75 -18 -89 -50  50  89  18 -75
4     64 -64 -64  64  64 -64 -64  64
5     50 -89  18  75 -75 -18  89 -50
6     36 -83  83 -36 -36  83 -83  36
7     18 -50  75 -89  89 -75  50 -18
====  ====================================

====  ====================
Row   C4[t][0..3]
====  ====================
0     64  64  64  64
1     83  36 -36 -83
2     64 -64 -64  64
3     36 -83  83 -36
====  ====================

Every pass computes an exact integer sum of products and then applies ``R(a, s) = sat16((a + 2^(s-1)) >> s)``, where
``>>`` is an arithmetic shift (rounding half up) and ``sat16`` clips to -32768 to 32767. The passes are listed below.
Sample ``x[f][r][n]`` is frame ``f`` (0 is the current frame, 1 to 3 are t-1 to t-3), row ``r`` and column ``n`` of the
group, an unsigned 10-bit value taken as a signed integer.

=========================  ==========================================================  =====
Pass                       Result                                                      Shift
=========================  ==========================================================  =====
Forward rows               ``Y[f][r][u] = R(sum_n C8[u][n] * x[f][r][n], 4)``          4
Forward columns            ``Z[f][v][u] = R(sum_r C8[v][r] * Y[f][r][u], 9)``          9
Forward time               ``W[t][v][u] = R(sum_f C4[t][f] * Z[f][v][u], 8)``          8
Threshold                  ``W'[t][v][u]``, see 2.2                                    none
Inverse time, frame 0      ``V[v][u] = R(sum_t C4[t][0] * W'[t][v][u], 7)``            7
Inverse columns            ``P[m][u] = R(sum_v C8[v][m] * V[v][u], 8)``                8
Inverse rows               ``q[m][n] = R(sum_u C8[u][n] * P[m][u], 8)``                8
Sample scale               ``s[m][n] = sat12(q[m][n])``, -2048 to 2047                 none
=========================  ==========================================================  =====

The forward passes have a gain of 2 against an orthonormal transform and the inverse passes a gain of 1/2, so a
static flat block is returned unchanged. The engines use the partial butterfly, which gives the same sums exactly.
With 10-bit input the row pass stays within 0 to 32736 on lane 0 and within -16368 to 16368 on the others, and the
column pass within the same bounds, so the saturation of the forward passes never acts and their engines leave it out.

The forward time pass leaves out two of its four saturations on the same kind of bound. Its inputs ``Z`` are 16-bit
signed, -32768 to 32767. Row 0 of ``C4`` is 64 throughout, so time row 0 is ``(z0 + z1 + z2 + z3 + 2) >> 2``, whose
sum lies within ``4 * -32768 + 2`` and ``4 * 32767 + 2`` (-131,070 to 131,070) and whose result lies within -32768 and
32767. Rows 1 and 3 are ``(83 o0 + 36 o1 + 128) >> 8`` and ``(36 o0 - 83 o1 + 128) >> 8`` with ``o0 = z0 - z3`` and
``o1 = z1 - z2``, which lie within -65535 and 65535. As ``83 + 36 = 119``, both sums lie within ``128 - 119 * 65535``
and ``128 + 119 * 65535`` (-7,798,537 to 7,798,793), and both results within -30464 and 30464. None of the three can
reach the limits of ``sat16``, so ``dnr_temporal`` takes them without saturation, and its assertions
``even_sum_range`` and ``odd_sum_range`` check each sum against these bounds in every valid cycle. Row 2,
``(z0 - z1 - z2 + z3 + 2) >> 2``, reaches 32768 for ``z0 = z3 = 32767`` and ``z1 = z2 = -32768``, and keeps its
saturation.

2.2 Threshold and count
-----------------------

Each coefficient ``W[t][v][u]`` belongs to one of four classes, listed below.

=====  =========================================
Class  Coefficients
=====  =========================================
0      ``t = 0``, ``v = 0``, ``u = 0``
1      ``t = 0``, all others
2      ``t > 0`` and ``u + v < 4``
3      ``t > 0`` and ``u + v >= 4``
=====  =========================================

The threshold of class ``c`` is ``T[c] = (weight[c] * noise) >> 2``, with the 8-bit class weights of the tile's
configuration and the 8-bit noise level of the block's motion record. ``W'`` is 0 where ``|W| < T[c]`` and ``W``
elsewhere. The count ``n`` is the number of non-zero ``W'`` among the 256 coefficients, 0 to 256.

2.3 Weight
----------

The block weight is ``w = min(255, max(1, (512 + n) div (2n)))`` for ``n`` of 1 to 256, which is ``256 / n`` rounded
half up and limited to 1 to 255, and 255 for ``n = 0``. The table takes 31 distinct values and stays above 1 up to a
count of 170, so blocks with counts above 43 keep weights of 2 to 6 against the weight 1 of fully textured blocks.

2.4 Blend and output
--------------------

Each block sample ``s`` adds ``s * w`` to its weighted sum and ``w`` to its weight sum. Every output sample receives
exactly four contributions, one from each grid, so the sums stay within 22 bits signed (``4 * 2047 * 255``) and 10
bits (``4 * 255``). The fields are added modulo their width. The output sample is given below.

``y = clip((2 * sum + wsum) div (2 * wsum), 0, 1023)``

with ``div`` rounding towards minus infinity, which rounds the quotient half up. A weight sum of 0 gives 0.

2.5 Bypass
----------

A tile with bypass set is copied exactly. The three spatial engines pass their input samples unchanged (each output
lane equals the input lane, sign-extended), the temporal stage passes frame 0 (``V = Z[0]``) with no threshold, and
the weight is 1. Each sample then collects ``4x`` and a weight sum of 4, and the output is ``x``. The carry columns
of a tile (section 3.3) come from the tile to its left, so the first 6 columns of a tile are an exact copy only when
its left neighbour also bypasses or the tile is the first of its stripe. Bypass is intended to change between frames.

3 Tiles, grids and block order
==============================

3.1 Geometry
------------

A plane is ``width`` tiles wide and ``height`` stripes high (1 to 255 each). Every tile is emitted whole. Samples
outside the picture are padding supplied by the fetch engine upstream, and the consumer crops them. A luma plane of
3840x2160 is 120 by 68 tiles, and a chroma plane of 1920x1080 is 60 by 34 tiles, whose last stripe holds 24 picture rows.

Stripe coordinates count columns from the left edge of the stripe and rows from its top. Tile ``j`` of a stripe
covers columns ``32j`` to ``32j + 31``.

3.2 Blocks
----------

A block is identified by its grid ``g`` (offset ``d = 2g``), block row ``i`` and block column ``k``. Its top-left
sample lies at tile-relative row ``y0`` and column ``x0``, listed below.

======  ===============  ==============  ====================================================  =========================
Grid    Block rows       ``y0``          Block columns                                         ``x0``
======  ===============  ==============  ====================================================  =========================
0       ``i`` = 0 to 3   ``8i``          ``k`` = 0 to 3                                        ``8k``
1 to 3  ``i`` = 0 to 4   ``8i - 8 + d``  ``k`` = 0 to 3, and -1 in the first tile of a stripe  ``8k + d``
======  ===============  ==============  ====================================================  =========================

The sequencer issues blocks in column-major order. For each block column ``k`` in rising order it issues grid 0's
blocks for ``i`` = 0 to 3, then grid 1's, grid 2's and grid 3's blocks for ``i`` = 0 to 4. Block column -1 has no grid
0 blocks. A tile therefore holds 76 blocks, or 91 when it is the first of its stripe. The block's index in this order
is its index in the tile's motion record packet.

3.3 Rows, columns and carry
---------------------------

Block rows outside the tile's rows 0 to 31 belong to the stripes above and below and are dropped at the blend. Each
stripe computes them for itself. Block columns of tile-relative column 32 to 37 belong to the next tile of the stripe
and are added into its columns 0 to 5 (the carry). The last tile of a stripe drops them, and block column -1 of the
first tile drops its columns below 0. Every output sample then has exactly one contribution from each grid.

3.4 Window reads
----------------

Frame 0 of a block is read at the block's own position and frames 1 to 3 at the position moved by that frame's vector
``(vx, vy)``, with ``vx`` from -8 to 8 and ``vy`` from -3 to 3. The stripe-relative sample at row ``r`` and column
``n`` of frame ``f`` is at stripe row ``y0 + r + vy[f]`` and stripe column ``32j + x0 + n + vx[f]``. A block therefore
reads stripe rows -9 to 40, and block column ``k`` of tile ``j`` reads stripe columns ``32j + 8k - 8`` to
``32j + 8k + 21``.

4 Pipeline
==========

4.1 Units
---------

The RTL has one module per file. The units are listed below.

=================  ============================================================  ===========================
Module             Function                                                      Storage
=================  ============================================================  ===========================
saltarello_dnr     Top level, reset pipeline, clock gates                        Reset pipeline, status
dnr_in_port        Input skid buffer and TUSER decode                            2 beats
dnr_config         Configuration packet decode and one set for each tile held    3 sets
dnr_window         Window write addressing, group counts, port arbitration       4 window memories
dnr_vectors        Motion records, two tiles deep                                Vector memory
dnr_sequencer      Tile and block order, issue rules, stripe edges               Block position, issue state
dnr_fetch          Word pairs to aligned rows, vectors applied                   4 rows a frame
dnr_dct_row        Forward row engine                                            Stage registers
dnr_transpose      Transpose register array                                      1,024 flops
dnr_dct_col        Forward column engine                                         Stage registers
dnr_cube           Ping-pong coefficient cubes                                   2 two-port memories
dnr_temporal       Temporal transforms, threshold, count, inverse time           Accumulators
dnr_idct           Inverse spatial engine with its own transpose array           Stage registers, array
dnr_blend          Weight and read-modify-write, clear after reset               2 blend memories
dnr_drain          Division, rounding, clipping, output skid buffer              2 beats
dnr_sram_*         Memory wrappers                                               The macro
dnr_clock_gate     Clock gate wrapper                                            none
=================  ============================================================  ===========================

4.2 Block schedule
------------------

An issued block runs through stages of fixed latency and never stalls. Its cycles are counted from ``t = 0``, the
cycle in which row 0 of frame 0 enters the row engine. Blocks are issued at least 32 cycles apart, and issue may slip
by any number of cycles, so the schedule of each block moves with its own ``t = 0``. The sequencer broadcasts
``blk_start`` and the block's token (section 4.3) in cycle 0. The events of one block are listed below.

==================================  ============================================  ================================
Event                               Cycle                                         Unit
==================================  ============================================  ================================
Issue, vector record read           before -10                                    dnr_sequencer, dnr_vectors
Window memory ``f`` reads           16 cycles within -10 + 8f to 5 + 8f           dnr_fetch
Row ``r`` of frame ``f`` enters     ``8f + r``                                    dnr_fetch to dnr_dct_row
Column ``c`` of frame ``f`` read    ``c`` cycles after row 7 is written, plus 1   dnr_transpose to dnr_dct_col
Cube word ``(f, c)`` written        ``W + 8f + c``, ``W = 15``                    dnr_dct_col to dnr_cube
Cube word ``(f, c)`` read           ``S + 4c + f``, ``S = 37``                    dnr_temporal
Column ``u`` of ``V`` delivered     ``S + 12 + 4u``                               dnr_temporal to dnr_idct
Weight and token delivered          ``S + 44``                                    dnr_temporal to dnr_idct
Row ``m`` of samples delivered      ``RB + 4m``, ``RB = S + 48 = 85``             dnr_idct to dnr_blend
==================================  ============================================  ================================

The forward engine has three register stages: the butterfly, a carry-save sum of every partial product, and the
rounding add, whose register drives the transpose array or the cube write. The column engine holds the column that
it reads from the transpose array in a register of its own ahead of its first stage. Column 0 of frame 0 is therefore
written to the cube at ``W = 7 + 3 + 1 + 1 + 3 = 15``. A word ``(f, c)`` must be read after its write and before block
``n + 2`` writes it again 64 cycles later. Word ``(3, 0)`` is written at ``W + 24`` and read at ``S + 3``, and word
``(0, 7)`` is read at ``S + 28`` and rewritten at ``W + 71``, so ``W + 21 < S < W + 43``. The temporal stage starts in
the first cycle that the window allows, ``S = W + 22 = 37``. The package ``dnr_pkg`` derives ``W``, ``S`` and the
inverse engine's row timing from the engines' depths, elaboration stops when ``S`` leaves the window, and assertions in
``dnr_cube`` check the read and write order of every word. Block ``n`` uses cube ``n mod 2``.

The inverse engine has two register stages, the constant products summed in carry-save form and the even and odd
halves, ahead of the final add, shift and clip into its transpose array. Row 0 of a block is delivered
``INVERSE_ROW_FIRST = 8`` cycles after column 7 arrives, at ``RB = S + 12 + 28 + 8``.

The inverse engine takes column ``u`` at cycle ``S + 12 + 4u`` into its own transpose array and reads row ``m`` back at a
cycle of the other phase modulo 4, after column 7 is written and before block ``n + 1`` writes the same line. The
array's direction alternates with every block. The rows of block ``n`` therefore pass the engine between the columns
of block ``n + 1`` whatever the issue slip.

The blend performs a read-modify-write of the 2 or 3 blend words that a block row covers (2 when ``x0`` is a multiple
of 4, else 3). A word is read, added to and written within 4 cycles of its row's delivery. The updates of one word are
more than 100 cycles apart, so no forwarding path is needed. Assertions in ``dnr_blend`` check the spacing of rows
(4 cycles) and blocks (32 cycles or more) and the block order, from which the spacing of the word updates follows.

4.3 Block token
---------------

The token carries everything that a later unit needs of its block, so that every unit's copy of the configuration
is the one of the block's own tile. Its fields are listed below (``dnr_pkg::blk_token_t``).

=====================  =====  ================================================================
Field                  Bits   Meaning
=====================  =====  ================================================================
grid                   2      Grid ``g``
blk_row                3      Block row ``i``
blk_col                3      Block column ``k + 1`` (0 for block column -1)
tile_slot              1      Blend slot of the tile, the tile count modulo 2
first_in_stripe        1      Tile is the first of its stripe
last_in_stripe         1      Tile is the last of its stripe, carry dropped
first_in_plane         1      Tile is the first of its plane
last_of_tile           1      Block is the tile's last
cube_sel               1      Cube buffer, block count modulo 2
bypass                 1      Tile bypass
noise                  8      Noise level of the block's record
weights                32     Class weights 0 to 3 of the tile, class 0 in bits 7 to 0
=====================  =====  ================================================================

4.4 Issue rules
---------------

A block is issued when all of the following hold, at most once every 32 cycles.

- Its tile's motion record packet has been received in full.
- The window memories hold every column group up to the one holding stripe column ``32j + 8k + 21``.
- The blend slot it writes holds no undrained tile. A block of block column 3 on grids 1 to 3 writes the carry into the
  other slot, so it also waits until the previous tile has been drained, unless its tile is the last of its stripe,
  whose carry is dropped. The first block of a tile waits until the
  tile two before it has been drained.
- The blend memories have been cleared after reset.

4.5 Drain
---------

A tile is complete when its last block's last row has been blended. The drain then reads its 256 words in raster
order, two words a beat (one from each bank), divides, rounds and clips eight samples, and writes each word back as
zero. Blend read-modify-writes take priority over drain accesses. The drain keeps the tile flags (first of plane) of
each of the two resident tiles in a set of its own, written when the tile's first block reaches the blend, so that a
tile always leaves with its own flags.

5 Memories
==========

5.1 Macros
----------

The nine macros are the kit's and sit behind wrappers. Their use is listed below.

=====================  ====================  ==========================================================
Instance               Macro                 Content
=====================  ====================  ==========================================================
u_win_cur              fakeram_256x128       Current frame window, 5 column groups of 50 rows
u_win_ref1 to 3        fakeram_256x128       Frames t-1 to t-3, same layout
u_vec                  fakeram_256x64        Motion records, 128 a tile, two tiles
u_cube_lo, u_cube_hi   fakeregfile_128x64    Side by side as 128-bit words, cubes A and B
u_blend0, u_blend1     fakeram_256x128       Weighted sums of two tiles, banked
=====================  ====================  ==========================================================

5.2 Window memories
-------------------

A window word holds 12 samples of one row of one column group, sample ``j`` (stripe column ``-14 + 12g + j``) in bits
``10j + 9`` to ``10j``. Group ``g`` of the stripe covers stripe columns ``-14 + 12g`` to ``-3 + 12g`` and is kept in
ring slot ``g mod 5``. Stripe row ``y`` (-9 to 40) of slot ``s`` is at address ``50s + y + 9``, so 250 words are used.
Frame ``f`` is kept in window memory ``f``. A stripe of ``width`` tiles uses groups 0 to
``G - 1`` with ``G = (32 * width + 27) div 12 + 1``.

A block column reads 30 columns, which lie in at most four groups, so the fifth slot can be loaded ahead. Group ``g``
may be written once no block that is not yet fully fetched reads group ``g - 5``. The first group of a stripe may be
written once every block of the previous stripe has been fetched. Fetch reads take priority over input writes, and the
input is held off while its memory is read.

5.3 Vector memory
-----------------

Record ``b`` of the tile in record slot ``p`` (the tile count modulo 2) is at address ``128p + b``. A tile's records
stay until its last block has been issued.

5.4 Cube memories
-----------------

Cube word ``(f, c)`` of cube ``q`` is at address ``32q + 8f + c`` of both register files. It holds ``Z[f][0..7][c]``,
coefficient ``v`` in bits ``16v + 15`` to ``16v`` of the 128-bit word, ``u_cube_lo`` holding bits 63 to 0.

5.5 Blend memories
------------------

A blend word holds four samples. Sample ``j`` has its weighted sum in bits ``32j + 21`` to ``32j`` and its weight sum
in bits ``32j + 31`` to ``32j + 22``. Word column ``w`` (0 to 7) of tile row ``y`` of slot ``p`` lies in bank
``(y + w) mod 2`` at address ``128p + 4y + (w div 2)``. Columns 32 to 37 of a tile are columns 0 to 5 of slot
``1 - p``.

6 Configuration
===============

The configuration holds the width and height in tiles, the bypass flag and four class weights. Its values after reset
are listed below.

==============  ===============
Field           After reset
==============  ===============
width           120
height          68
bypass          0
weights         0, 22, 22, 22
==============  ===============

A configuration packet takes effect after its last beat, for the first tile whose motion record packet starts after
that beat. ``dnr_config`` copies the current set into the tile's record slot when the record packet's first beat
arrives, so each tile keeps its own set while later packets arrive. The sequencer reads its tile's set, and the block
token carries what the later units need. A packet that ends early, runs long, or gives a width or height of 0 is
dropped, leaves the old set in force and sets ``status_error``. The geometry must change only at a plane start, and a
configuration packet leaves the tile position unchanged.

From release 1.2 on, bit 32 of the second beat is ``clear_error``. ``dnr_config`` drives its output ``clear_error``
with its commit term, the condition on which the packet takes effect, and bit 32 of the beat at its input, which in
the commit cycle is the packet's last beat, so the clear needs no register of its own. The status register at the top
takes ``(status_error & ~clear_error) | errors``: a clear wins over the held flag, and an error raised in the same
cycle wins over the clear. A dropped packet never commits, so it clears nothing and sets ``status_error`` as before.
The flag falls at the edge after the commit cycle (interface specification, section 4). Reset values, ``status_idle``
and the scan ports do not change. Release 1.1 ignores the bit.

7 Reset, clock gating and scan
==============================

7.1 Reset
---------

``rst_n`` is active low and synchronous. It is registered at the port and passes two more stages, so the logic is
reset from the third cycle after the port sees it, and leaves reset three cycles after the port sees it released.
``s_axis_tready`` and ``m_axis_tvalid`` are the registered values gated by every stage of the reset pipeline, so no
handshake completes from the cycle in which the port sees reset until the logic has left it.

A reset returns every unit to its idle state: the skid buffers, window group counts, record slots, tile and block
counters and configuration are cleared, and the configuration takes its reset values. On leaving reset the blend
clears all 256 words of both blend memories in 256 cycles, and no block is issued until that is done. Input beats may
be accepted during the clear. ``status_error`` is cleared.

The shortest reset that the interface allows, three cycles at the port, clears each engine's pipeline in fewer
cycles than some of its assertions look back. Each assertion that compares a cycle with an earlier one is therefore
checked only when ``rst`` was 0 in every cycle of that window, counted by a register that only the assertions read and
synthesis removes.

7.2 Clock gating
----------------

The transpose arrays, the engines' stage registers, the temporal accumulators and the fetch staging rows sit behind
``dnr_clock_gate`` cells, one for each stage group. Each gate is enabled by its group's registered valid bits or by
the internal reset, so every gated flop is clocked while reset is held. The test enable of every gate is ``scan_en``.

Release 2.1 also gates the registers that hold their value in most cycles. Each group listed below has a gate of its
own, enabled by the group's load term OR the internal reset ``rst``, with ``scan_en`` as its test enable, and each
register loads in the same cycles as in release 2.0. Ready is the internal ``s_axis_tready`` (spare register empty and
no fill hold). Flops are counted in the RTL; synthesis removes 8 unread data bits from each of the input buffer's two
registers.

===================================  ==========================================  =====  =====================================
Gate                                 Registers                                   Flops  Load term
===================================  ==========================================  =====  =====================================
dnr_config ``u_state_gate``          Packet decode state                         2      Configuration beat valid
dnr_config ``u_head_gate``           Width, height and bypass of the first beat  17     Configuration beat valid in state
                                                                                        ``HEAD``
dnr_config ``u_commit_gate``         Set in force: width, height, bypass,        49     ``commit``: valid last beat in state
                                     weights                                            ``WEIGHTS``, width and height not 0
dnr_config ``u_slot_gate`` (2)       Slot copy of bypass and weights, one gate   2x33   ``snapshot`` of that slot
                                     for each of the 2 record slots
dnr_sequencer ``u_order_gate``       Tile and block order: slot, tile open,      35     A tile opens (none open and its slot
                                     stripe parity, grid, block row, column             held) or a block issues
                                     and index, needed group, slot and offset
dnr_sequencer ``u_issue_gate``       Block token but the noise level, vector     66     A block issues
                                     read address, release slot, fetch group,
                                     offset and flags, cube select
dnr_sequencer ``u_noise_gate``       Noise level of the block token              8      The vector read of the issue returns
dnr_in_port ``u_spare_gate``         Spare register: data, type, last            131    ``s_axis_tvalid`` (entry behind the
                                                                                        gate: ready AND head full and not
                                                                                        leaving)
dnr_in_port ``u_head_gate``          Head register: data, type, last             131    ``s_axis_tvalid`` OR spare valid AND
                                                                                        head empty or leaving (entry behind
                                                                                        the gate)
dnr_temporal ``u_pending_gate`` (2)  Pending block token, one gate for each of   2x55   A block starts and the write pointer
                                     the 2 entries                                      selects the entry
dnr_temporal ``u_read_gate``         Cube select and bypass of the read, noise   42     The head block reaches its read
                                     level and weights of the thresholds                start
dnr_temporal ``u_block_gate``        Current block token, high and low           191    The head block reaches its first
                                     thresholds of the 4 classes                        threshold stage
dnr_drain ``u_assembly_gate`` (3)    Samples of one output phase, one gate for   3x20   Last division stage valid in that
                                     each of phases 0 to 2                              phase
dnr_drain ``u_out_gate``             Output register: data, user, last           82     Spare valid or a beat pushed, AND
                                                                                        output empty or taken
dnr_drain ``u_spare_gate``           Spare register: data, user, last            82     A beat pushed AND (spare valid OR
                                                                                        output valid and not taken)
dnr_drain ``u_beat_gate``            Read beat counts of the 2 banks             16     A tile starts or a bank is granted
                                                                                        a read
dnr_fetch ``u_offsets_gate``         Frame offsets, ring slots and rows          52     The frame offsets load, two cycles
                                                                                        after the fetch start
dnr_fetch ``u_engine_gate``          Offsets and wrap flags of the 4 read        20     A read sequencer of any frame
                                     sequencers                                         starts
===================================  ==========================================  =====  =====================================

The 22 gates hold 1,160 flops. Where a group's load term is wider than the load condition of one of its registers,
the register keeps that condition behind the gate. The input buffer's head and spare registers now load only when a
beat enters them, not whenever they have room (section 12.3); only the unused contents of an empty register differ
from release 2.0. Their gates are enabled whenever ``s_axis_tvalid`` is 1, and the entry terms, formed from flops and
the units' readies, stay behind the gates. The port valid then passes a single OR to each gate. With the entry terms
in the enables (three gates and a wire after the port), the head gate missed 800 ps by 12 ps at the tree stage,
because its clock arrives about 150 ps ahead of the registers' (run R22).

The drain's output and spare registers are enabled by ``m_axis_tready``, which arrives 400 ps into the cycle while
the gates' clock arrives ahead of the registers'. Every other term of the two enables is formed from flops, and the
port passes one AND and one OR to each enable (inverted for the spare). Out of reset these gates open only in the
load cycles, so the registers load in every cycle in which they are clocked, and the port does not reach their data
inputs. In reset the port is closed, so the load conditions kept behind the gates are formed from flops alone. The
assertion ``closed_in_reset`` in ``dnr_drain`` checks that the port
is closed whenever ``rst`` is asserted.

7.3 Scan
--------

Scan is full scan on 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. The kit's scan flop has only QN, so a chain
inverts every other bit. ``scan_out`` is driven low in the RTL. In the ``shift`` mode the clock runs at 4 ns and
``scan_en`` is held at 1. The kit's clock gate passes no clock in OpenSTA while its test enable is held at 1, so the
shift constraints hold the gates' ``SE`` pins at 0 with their enables free, and each gate then passes the clock as in
silicon. Every register is timed in the shift mode except the spare flops, whose clocks are tied, and the registers
whose data input is constant (``make shift-timing``).

8 Throughput
============

The rates at ``LANES = 8`` are derived below.

=================================================  ==============================================
Quantity                                           Value
=================================================  ==============================================
Cycles per block                                   32
Blocks per tile                                    76, 91 in the first tile of a stripe
Issue cycles per tile                              2,432, 2,912 in the first tile of a stripe
Output samples per cycle, mid-stripe               1024 / 2432 = 0.421
Output samples per cycle, over a luma frame        0.417
Needed for 4:2:0 at 30 frames per second           0.334 of emitted samples, padded tiles counted
=================================================  ==============================================

At full input rate the first tile of a stripe leaves about 3,530 cycles after the tile before it, because its first
groups can be written only once the previous stripe is fetched (section 5.2).

The testbench's workload counts emitted samples over a window that includes the first tile of a stripe, and must
reach 0.335.

9 Sizing
========

9.1 Transform width
-------------------

``LANES`` is 8. The netlist at RTL freeze has 44,690 cells (7,922 registers, 173 clock gates) and places at 52,272
cells with scan, the clock tree and the repairs, within 5% of the 50,000 planned. A width of 4 would give 0.21 output
samples per cycle, below the 0.335 needed, so it is not an option whatever its size.

9.2 Outline
-----------

The outline is sized from the synthesized netlist with every flop counted as a scan flop and 2,400 hold buffers at the
macro inputs. The derivation for the netlist at RTL freeze is listed below.

=========================================================  ====================
Item                                                       Value
=========================================================  ====================
Standard cells after synthesis                             6,317 um2
Scan flops in place of plain flops, 7,922 x 0.073 um2      +578 um2
Hold buffers, 2,400 x 0.073 um2                            +175 um2
Macros                                                     9,691 um2
L area at 54% utilization                                  31,038 um2
Bounding box area, notch of 40% x 45% added back           37,851 um2
Height at 1.5:1                                            158.9 um
Lower arm at that height                                   87.4 um, under 88
Height set so that the lower arm is 88 um, in whole rows   160.11 um
Width                                                      236.57 um, ratio 1.48
Notch                                                      94.61 x 71.82 um
=========================================================  ====================

The lower arm holds an 84 um blend memory, a 2 um halo and 2 um of rows, so it must be at least 88 um high. Rounding
to whole rows and sites gives the outline below, which is fixed from RTL freeze on.

=================================  ==================================================
Outline                            Value
=================================  ==================================================
Bounding box (die)                 236.574 x 160.110 um, 37,878 um2
Lower arm                          236.574 x 88.29 um
Left arm above it                  141.966 x 71.82 um
Notch                              94.608 x 71.82 um
L area                             31,083 um2
Planned utilization                53.9%, 54.4% with the spare cells
=================================  ==================================================

The spare cells of section 9.4 were added after RTL freeze. Their 79 islands take 141 um2 more, which raises the
planned utilization from 53.9% to 54.4% in the same outline. Section 15.4 restates the hold allowance in the hold cells of release 3.1,
which the split of the hold repair places mostly at the scan links.

9.3 RTL freeze
--------------

The RTL is frozen at commit 43c8179 with ``LANES = 8``, 44,690 cells after synthesis and the outline of section 9.2.
A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

One change followed, at commit 71cbfe9, for a sign-off report. The sign-off RTL check read the two transpose arrays
(``u_row_tr`` and ``u_idct.u_tr``) as memory cells that it cannot map, and its second reader stops at a package import
in a module header. Each transpose cell is now a register of its own, still named ``cell_q``, and the package's names
are qualified where they are used. The function is unchanged: the synthesized netlist was proved equal to that of the
freeze (``make eq-freeze``, run R05).

9.4 Spare cells
---------------

A late change in metal only takes its gates from spare cells that are placed in the base layers. The block carries
them in islands of one row, each made of the kit's LVT cells listed below, for changes such as a register's reset
value, a term of a control decode, an enable or a status bit.

=========  =====  ===========  ==========================================
Cell       Count  Area (um2)   Use
=========  =====  ===========  ==========================================
SDFHx1     2      0.729        New register or status bit
NAND2x1    2      0.175        Decode terms
NOR2x1     2      0.175        Decode terms
AOI21x1    1      0.117        Enable or clear term
OAI21x1    1      0.117        Enable or set term
XOR2x2     1      0.160        Polarity or compare
INVx2      2      0.117        Polarity
BUFx4      1      0.102        Drive or delay
TIELOx1    1      0.044        Ties every input of the island
TIEHIx1    1      0.044        Spare constant 1, output free
Island     14     1.779        6.588 um wide, one row
=========  =====  ===========  ==========================================

The count follows from the standard-cell area of about 7,800 um2 after the clock tree and repairs, of which the spare
cells should be 1.5% to 2%. The derivation is listed below.

=========================================================  ====================
Item                                                       Value
=========================================================  ====================
1.5% to 2% of 7,800 um2                                    117 to 156 um2
Islands of 1.779 um2                                       66 to 88
Largest distance allowed from a row position to an island  20 um
Square grid over the L, pitch                              17 um
Grid points, lower arm and left arm                        70 + 36 = 106
Grid points without a legal spot within 8 um (macros)      31
Islands added where a row position is over 16 um away      4
Islands                                                    79
Cells, area                                                1,106, 141 um2
Farthest row position from an island's centre              16.7 um
=========================================================  ====================

A grid point is left without an island where no legal spot for a whole island lies within 8 um of it. An island keeps
2.5 um from every macro, 1 um in x from every bit-slice register, 4 um from the west and south edges, which hold the
pins, and 0.5 um from the other edges. Islands are placed after global placement and before the clock tree by
``flow/spares.tcl``, so that placement of the logic comes first and the repairs of the later stages work around them.

Every input of an island, the flops' clock pins included, is tied low through the island's own TIELOx1, every output
is left unconnected, and every instance name starts with ``spare_``, followed by the island number. The spare cells
and their tie nets are held against repair and resizing, and the flops are not scan-stitched. With their clock pins
on the tree, the 158 spare flops raised the insertion delay by 12 ps and cost about 7 ps of setup slack at SS on the
same placement (run R12), besides the clock power of their pins and leaf wiring, for no use in the base layers. A
change that takes a spare flop therefore moves its clock pin from the tie to the leaf net of the nearest register,
which is at most 31 um away, and signs off the timing of that flop and leaf with the change. Sign-off needs no entry
for the spare cells: its structure, equivalence, RTL and gate-level checks pass with them in the netlist (run R13).

The clear of release 1.2 (section 6) took two cells of island 60, the free island nearest to the cells that it joined.
The flag's next state read the held value as the register's QN at one input of an AND5, and that input took
``OAI21(~commit, ~beat_data[32], status_error)``, which is ``~(status_error & ~(commit & beat_data[32]))``. The inverter
gave ``~commit``, the head register's QN gave ``~beat_data[32]``, and ``status_error`` was the existing inverter of QN
that fed the port. No register, clock leaf or scan connection changed. The change was made by
``flow/eco_clear_error.tcl`` of release 1.2 (tag ``v1.2``) on the final layout of release 1.1 (run R15). The clear has
been part of the RTL since release 2.0.

10 Floorplan and clocking
=========================

The data enters on the west edge of the left arm and flows east, then turns the inner corner into the lower arm and
leaves on the south edge. The placement of the macros and units is listed below.

=========================  =================================================================================
Region                     Content
=========================  =================================================================================
Left arm, north edge       The four window memories in mirrored pairs whose pins face two channels, with the
                           fetch aligners in the channels, and the vector memory to their east
Left arm, below            Input port by the input pins, sequencer, fetch staging, row engine, row transpose
                           array and column engine, flowing east
Inner corner               The two cube register files side by side
Lower arm, west part       Temporal stage, inverse engine with its array, weight and blend logic
Lower arm, east end        The two blend memories flush with the south and east edges, pins facing west
Lower arm, south edge      Drain, divider and output buffer by the output pins
=========================  =================================================================================

The macros stand upright (R0 or MY) with their pins on M4. The transpose arrays and the engines' stage registers are
placed in bit slices by ``flow/slices.tcl``, and after detailed routing no scripted register may lie more than 1 um from
its site. Signals and clocks route on M1 to M7. The power grid has rails on M1 and M2, straps on M5 to M7 that cross the
macros' M4 supply pins, and the chip grid on M8 and M9, whose M9 straps are the supply pins.

The clock enters on the south edge. The tree is built on M5 and above with a double-spacing rule on its trunk whose
width is at least double. The kit allows only discrete widths on M4 to M7, with none at twice the minimum, so the
trunk takes the next legal width above it (0.12 um on M4 and M5, 0.16 um on M6 and M7). The macros' clock pins join the register tree through a buffer each, fed from the
tree two levels above the registers' leaf nets, so that no macro is clocked after the registers that its read paths
reach (section 11).

The insertion delay is the mean clock arrival at the registers, macros and clock gates left out. Each register's
arrival is taken midway between its early and late arrival with the derates of section 11, on parasitics extracted
from the routed layout with the kit's rules. A port register captures data from an input port or lies in the fan-in of
an output port, scan ports included. At every corner, every port register arrives within 30 ps of the insertion
delay. The block is flat, so there is no timing across a hierarchy of hardened blocks.

11 Timing budget
================

The setup budget of a register-to-register path at the slow corner is derived below.

===================================================  ======
Item                                                 ps
===================================================  ======
Period                                               889
Setup uncertainty                                    25
Clock to QN and setup of a scan flop at SS           120
OCV, 5% of data path and clock branches              49
Logic and wire                                       695
===================================================  ======

Inputs have 445 ps outside the block and outputs 356 ps, so every input goes to a register through at most a buffer
and every output comes from a register. ``s_axis_tready`` returns to the reference-fetch engine over the input
stream's distance, so it has the inputs' 445 ps outside the block.

The macros have a typical view only, so their arcs are derated by the spread that the kit's own cells show between
corners. The rise delay of ``BUFx2_ASAP7_75t_L`` over its whole table of input slew and load, taken from the kit's LVT
Liberty files by ``scripts/derate_factors.py``, gives the factors below. The outer bounds are applied to every macro
arc in both modes, late in every corner and early in every corner, and the late factor also to the macros' setup
checks. Their hold checks keep the typical 50 ps, which is above what the fast factor would give.

=====================  ==============  =================  ====================================
Corner against TT      Kit range       Macro derate       Macro read (typical 218 ps)
=====================  ==============  =================  ====================================
SS, late               1.314 to 1.525  1.53               334 ps
FF, early              0.697 to 0.785  0.69               150 ps
=====================  ==============  =================  ====================================

A stage launched by a macro read thus has 334 ps of its 889 ps taken before any logic, so its macro must not be
clocked after the registers (section 10). Every figure that rests on the macro views is an estimate. At the fast
corner the macros keep 50 ps of hold, so their 1,190 input pins need hold buffers, which the area estimate carries.

12 Speed grades
===============

12.1 Targets
------------

Release 2.0 closes the block at 800 ps and signs the one layout off at both grades. The targets that differ between
the grades are listed below; every other target of this document holds for both.

====================================================  ===================  ===================
Target                                                1.125 GHz grade      1.25 GHz grade
====================================================  ===================  ===================
Functional clock at SS, 0.63 V, 100 C, 5% OCV         889 ps               800 ps
Input and output delay of other ports, func mode      445 and 356 ps       400 and 320 ps
Output delay of ``s_axis_tready``, func mode          445 ps               400 ps
Power for IR drop, each 256x128 macro and each other  3.0 and 1.5 mW       3.4 and 1.7 mW
Sign-off configuration                                ``saltarello_dnr``   ``saltarello_dnr_1250``
====================================================  ===================  ===================

Uncertainty (25 ps setup, 8 ps hold), scan shift at 250 MHz, the SLVT cap of 32%, the outline, pins, macros, grid,
scan chains, spare islands, bit slices and the 10 ps of hold left to the SoC are the same for both. Each mode's
constraints read the period and the port budgets from the variables ``PERIOD_PS``, ``INPUT_DELAY_PS`` and
``OUTPUT_DELAY_PS``, which each configuration sets for its modes and the flow sets for the 1.25 GHz grade.

The design file (``design.json``) gives the testbench clock of 800 ps as ``period_ns`` and 889 ps as ``target_ns``.
Sign-off requires the shortest period in the modes of each configuration to be at most the design's target, and every
configuration reads the one design file, so the target is that of the slower grade. The 800 ps of the faster grade is
bound by the locked limits of its own configuration.

12.2 Setup budget at 800 ps
---------------------------

The budget of section 11 at the faster clock is derived below.

===================================================  ======
Item                                                 ps
===================================================  ======
Period                                               800
Setup uncertainty                                    25
Clock to QN and setup of a scan flop at SS           120
OCV, 5% of data path and clock branches              44
Logic and wire                                       611
===================================================  ======

The worst stage of release 1.2, the inverse engine's second stage into its transpose array, carried about 745 ps of
logic and wire, so every stage was cut to about 600 ps at LVT. A stage launched by a macro read has about 390 ps after
the derated read of 334 ps, and a stage into a macro input about 560 ps before the derated setup of 77 ps.

12.3 Pipeline
-------------

The units were cut where a placed run of the release 1.2 RTL at 800 ps failed. The changes and the latency that each
adds are listed below. The block schedule of section 4.2 follows from them.

=================  ==============================================================  ========================
Unit               Change                                                          Latency
=================  ==============================================================  ========================
dnr_dct8_forward   Three register stages: butterfly, carry-save sum of all         +1 cycle to the cube
                   partial products, rounding add into the transpose array or
                   the cube write register
dnr_dct_col        Register for the column read from the transpose array           +1 cycle to the cube
dnr_temporal       Pair selects, threshold classes, noise and weights decoded or   none; starts at
                   copied one cycle ahead; starts as early as the cube window      ``S = W + 22``
                   allows
dnr_dct8_inverse   Products summed in carry-save form, then the even and odd       +1 cycle to the blend
                   halves registered ahead of the add, shift and clip
dnr_blend          Read words registered at the memory outputs; the adds lie       none
                   between that register and the write-data pins, so phases and
                   bank schedule are unchanged; product over two phases
dnr_drain          Field register ahead of the numerator, two quotient bits a      +2 cycles
                   stage (7 stages in all)
dnr_in_port        Head and spare registers load whenever they have room;          none
                   ``s_axis_tvalid`` reaches only their two occupancy flops
=================  ==============================================================  ========================

The temporal stage starts three cycles earlier than in release 1.2 and the inverse engine takes one more, so a block's
rows reach the blend one cycle earlier (``RB = 85``), and a tile leaves one cycle later because of the drain. The
input port adds no cycle, because the edges of ``status_idle`` and ``status_error`` after an input beat are specified
exactly. ``m_axis_tready`` is the one input that still enables registers, those of the drain's output buffer, since
``m_axis_tdata`` must hold while ``m_axis_tvalid`` is 0. It reaches them through the enables of their clock gates
(section 7.2).
The blend's read-modify-write cannot gain a stage, because a row of three words keeps its bank busy in all four phases
of its slot, and an assertion in ``dnr_blend`` checks that no bank is read and written in one cycle.

12.4 Area
---------

The new registers and logic were budgeted at about 500 um2 of cells, unit by unit, so that the floorplan stays at 54%
within one point. The synthesized cells of both RTL trees at 800 ps, with every module kept, are compared by unit below
(``make unit-cells``). Synthesis of the release 1.2 RTL gave 44,428 cells at 889 ps and 44,600 at 800 ps.

=====================================  ======  ======  ======  =========
Units                                  1.2     2.0     Cells   um2
=====================================  ======  ======  ======  =========
Forward engines and column engine      8,849   9,211   +362    +169.2
Temporal stage                         7,383   8,003   +620    +73.9
Inverse engine and its unit            7,862   8,040   +178    +67.7
Transpose arrays                       5,292   4,617   -675    -72.2
Blend, 256x128 memory wrappers         4,139   3,976   -163    -36.7
Drain                                  3,111   3,050   -61     +8.1
Input port                             764     635     -129    -15.8
Other units                            7,200   7,314   +114    +12.7
Whole block                            44,600  44,846  +246    +206.9
=====================================  ======  ======  ======  =========

Synthesis moves logic across the borders of kept modules, so the split between neighbours (the transpose arrays and
the engines that write them, the blend and the wrappers of its memories) is only indicative. The floorplan stands at 54.2% of
the L.

12.5 SLVT
---------

SLVT cells are used only where the RTL cannot reach. The flow's swap stage (``flow/swap.tcl``), after the clock tree,
swaps the data cells of every path with less than 8 ps of setup slack for their SLVT twins, pass by pass, and stops at
20% of the cells. On the RTL of release 1.2 it needed 16.3% to close (run R17). On the release 2.0 RTL the tree left
more than 8 ps, and it swapped none. On that of release 2.1, with the rebuilt tree and the new clock gates, it
swapped 554 cells (1.0%, run R24), of which 539 stayed after the routed repair.

13 Power at the 1.25 GHz grade
==============================

13.1 Target
-----------

Release 2.1 takes power out of the block at both grades with the function, cycle for cycle, the outline, pins,
macros, power grid and scan structure of release 2.0. The target is the workload's power at 800 ps and TT as sign-off
measures it (``power_mw``), at most 90.0 mW; the figure at 889 ps is reported. Release 2.0 drew 92.0 mW (run R20), of
which the macros took 64.2 mW. Their typical views charge every clock edge whatever the enable, so their clocks stay
free and no saving is claimed from them. The levers and what each gave in the routed trials are listed below.

=================================================  ===============  ====================================
Lever                                              Saving, mW       Run
=================================================  ===============  ====================================
Clock tree rebuilt (section 13.2)                  1.07 of clock    R21, on the release 2.0 placement
Repair on global routes held to failing paths      0.36 of repair   R21
First clock gates and the RVT stage                about 0.7        R22
Second clock gates                                 about 0.8        R23
More hold buffers (gated branches, RVT)            -0.34            R23 against R20
=================================================  ===============  ====================================

13.2 Clock tree
---------------

The tree is built from the settings below, each with its reason. The tree builder times at the slow corner.

=========================  =====================  ==============================================================
Setting                    Value                  Reason
=========================  =====================  ==============================================================
Trunk buffers              BUFx12f, BUFx16f,      Long wires near the root, where a few strong buffers keep the
                           BUFx24                 insertion delay and the derated branches short
Leaf buffers               BUFx4, BUFx6f, BUFx8   Clusters of up to 32 flops at the leaf slew
Root buffer                BUFx6f                 The tree builder also puts it on the net behind each clock
                                                  gate, which drives one cluster; as BUFx24 it stood behind 178
                                                  gates with about 16 flops each (run R21)
Leaf slew aim              45 ps at SS            36 ps at TT (R21, 29 ps in R23) against the 60 ps limit, which
                                                  leaves room for a spare flop joined to a leaf. An aim of 55 ps
                                                  missed setup by 7.6 ps and left hold 10 ps under its margin
Cluster size and span      32 flops, 60 um        The tree builder's default clusters drove 16 flops on average
Skew bound                 20 ps                  Kept from release 2.0
Hold margins               16, 16 and 12 ps       Kept from release 1.1, for the 10 ps left to the SoC
Macro feed lead            5 ps                   Section 13.3
=========================  =====================  ==============================================================

13.3 Macro clock feeds
----------------------

Each memory's clock pins leave the clock net before the tree is built and hang afterwards on a BUFx16f of their own
beside the macro. Its feed is the free tree net (never one behind a clock gate) whose arrival at the slow corner,
plus the buffer's delay, comes closest to 5 ps ahead of the registers' mean arrival, where a picosecond off the target
weighs as much as 3 um of wire from the feed to the buffer. The feed is chosen again from the delay measured on the
first choice, up to three times. The walk of the tree that finds the nets counts depth through the clock gates, and
the stage prints each macro's feed, depth and arrival. On the routed layout of release 2.0 the paths into the macros
had 20.5 ps of setup slack, those out of them 39.8 ps, and hold into them 23.7 ps at FF, so the memories are clocked
near the registers' mean, a little ahead for the hold into their 1,190 input pins.

13.4 Threshold voltage
----------------------

Synthesis maps every cell to LVT or RVT by timing, so release 2.0 was already 52.6% RVT, and the standard cells leaked
0.038 mW of the 1.198 mW of leakage at TT (the macros 1.160 mW). The gain of a swap is the RVT cell's internal power,
about 5% below its LVT twin's. The RVT stage (``flow/rvt.tcl``) runs on the routed layout with extracted parasitics,
before the routed repair. It swaps every LVT data cell whose worst slack at 800 ps lies above 12 ps plus a step, in
seven passes with steps falling from 200 to 25 ps, and sets back for good the swapped cells of any path that falls
under 12 ps. The 1.125 GHz grade has 89 ps more on every path. The tree, its gates, the macro feeds and the spare
cells keep their threshold. A swapped flop changes the load on its leaf of the tree, which the set-back does not
follow, and the routed repair closes the few picoseconds left. The own check (``make slvt``) reports the share of
each threshold and holds SLVT to 32%.

13.5 Repair buffers
-------------------

In release 2.0, 2,158 repair buffers came from the setup repair at placement, 233 from the tree stage and 600 from the
repair on global routes, which for 18 failing endpoints sized and buffered every cell together. That repair is now held
to the cells of failing paths, and added none in R23. The buffers of the placement stage lie on many nets of the
critical stages at 800 ps (high-fanout enables and selects, such as the temporal stage's column valid with 79 and the
reset with 37) and have no single cause, so they stay. ``make buffer-counts`` prints the counts after each stage.

14 Rectangular derivative
=========================

14.1 Targets
------------

A two-pipe SoC places the lookahead motion-estimation block away from this block and gives it a rectangular slot with
10% less area than the L. Release 3.0 adds that derivative: the RTL, function, testbench, macros, ports, grid and
test structure of release 2.1, laid out in a rectangle at the 1.25 GHz grade. The L stays the block of the four-pipe
SoC at both grades, and its layout does not change (section 14.6). The targets that differ from the L's are listed
below; every other target of sections 12 and 13 at 800 ps holds for both.

=====================================  ===============================  ===============================
Target                                 L, release 2.1                   Rectangle, release 3.0
=====================================  ===============================  ===============================
Outline                                L, box 236.574 x 160.110 um,     Rectangle, 204.93 x 136.62 um,
                                       notch 94.608 x 71.82 um          at most 28,000 um2
Area                                   31,083 um2                       27,998 um2
Utilization at the floorplan           54% +- 1                         60.2% +- 1
Placed density, cells and macros       at most 62%                      at most 63%
Functional clock                       800 and 889 ps                   800 ps, ports 400 and 320 ps
Power for IR drop, per macro           3.4 and 1.7 mW at 800 ps         3.4 and 1.7 mW
Workload power at 800 ps, TT           at most 90.0 mW                  at most 90.0 mW
Sign-off configuration                 ``saltarello_dnr_1250``,         ``saltarello_dnr_rect``
                                       ``saltarello_dnr``
Build folder                           ``build/flow``                   ``build/flow_rect``
=====================================  ===============================  ===============================

Both outlines keep the stream input on the west edge and every other pin on the south edge, with no pin on the north
or east edge. Static IR drop within 3% per rail, signals on M1 to M7 with the chip grid on M8 and M9, SLVT at most
32% (planned at most 20%), at least 10 ps of hold left to the SoC, port registers within 30 ps of the insertion delay,
clock slew at most 60 ps, bit slices within 1 um after routing, spare islands by the rule of section 9.4, 16 scan
chains and the workload rate of 0.335 hold for the rectangle too.

14.2 Outline
------------

The box is fixed by the area limit, not derived from a utilization. A box derived at 60% from the netlist of release
2.1 would be 28,078 um2 for the 16,847 um2 of cells and macros that the floorplan check counts, 28,313 um2 with the
spare islands and 28,605 um2 with the 2,400 hold buffers of section 9.2, all over the limit. The largest box of whole
rows and sites at 1.5 by 1 under 28,000 um2 is 506 rows of 0.270 um by 3,795 sites of 0.054 um, listed below.

=================================  ==================================================
Outline                            Value
=================================  ==================================================
Box (die and core)                 204.93 x 136.62 um, ratio 1.500
Area                               27,998 um2, 3,085 um2 (9.9%) less than the L
Utilization at the floorplan       60.2% planned, 60.1% measured (run R27)
Utilization with the spare cells   60.7% planned, 61.5% measured after their stage (run R27)
Placed density                     61.1 to 61.5% estimated, 61.0% measured (run R27)
=================================  ==================================================

The floorplan check holds the utilization at the floorplan to 60.2% +- 1 point and the placed density, every cell but
the taps with the macros over the box, to 63%. That bound leaves two points over the estimate for the spare islands
and the repairs of placement, as the L's 62% does over its 55%.

14.3 Floorplan
--------------

The data flows west to east as in the L, with the notch filled. The placement of the macros and units is listed
below.

=============================  ===================================================================================
Region                         Content
=============================  ===================================================================================
North edge, west part          The four window memories in mirrored pairs whose pins face two channels, with the
                               fetch aligners in the channels and below them, and the vector memory east of them
Below the window memories      Input port by the input pins, sequencer, fetch staging, row engine, row transpose
                               array and column engine, flowing east in the forward lane
Centre                         The two cube register files side by side, east of the column engine
East part                      Temporal stage, inverse engine with its array in the inverse lane above the blend
                               memories, weight and blend logic
South-east corner              The two blend memories flush with the south and east edges, pins facing west
South edge, west part          Drain, divider and output buffer by the output pins, west of the blend memories
=============================  ===================================================================================

The widths along each edge are checked against the box below, with halos of 2 um.

=====================================================================  ======================================
Item                                                                   um
=====================================================================  ======================================
Window memories, 4 x 16.72, two channels of 20, 4 between the pairs    0 to 110.88
Vector memory after a halo and a 10 um channel for its west pins       124.88 to 141.60, halo to 143.60
Inverse lane above the blend memories, to the east edge                143.60 to 204.93, 61.3 wide
Blend memories, 2 x 16.72 and a channel of 20                          151.49 to 204.93
Cube files, 2 x 8.36, channel 10, 14 west of the blend memories        110.77 to 137.49
Forward lane, from 3% of the box width                                 6.16 to 102.28
Rows below the window memories and above the blend memories            50.6 high each
=====================================================================  ======================================

The two forward engines' lanes, about 34 um high each, do not both fit the 50.6 um under the window memories, stacked
or side by side, so the forward lane holds the row engine, the row transpose array and the column engine, and the
inverse lane stands above the blend memories. That lane is 61.3 um wide against the L's 65.4 um, so its groups hold
10 and 13 words a row instead of 12 and 16, which makes it 55.1 um wide and 42.9 um high. The cube register files
stand level with the forward lane, at the middle height of the rows below the window memories.

The pins were placed once by the router's pin placer in their regions (inputs on the west edge from 0 to 48.62 um,
the rest on the south edge from 0 to 149.49 um), after the grid, so that none lies under a supply strap, and are kept
from then on in ``flow/rect/pins.txt``, which ``make pin-places-rect`` writes. The clock pin stands at 100.33 um on
the south edge.

14.4 Power grid
---------------

The grid keeps the layers, widths, pitches and offsets of section 10 and the memories' own straps. The bump map keeps
the L's pads: 16 um wide, 64 um apart along every second M9 strap of a rail, staggered between those straps, each
feeding its strap at three points. Over the 136.62 um box that pitch gives two pads a strap, 14 a rail against the L's
17, so each pad carries about a fifth more current. The four pad rows stand 32 um apart, at 28, 60, 92 and 124 um, so
that the top row lies 12.6 um below the north edge and every memory has a pad row within 32 um, as in the L. The map is
kept in ``signoff/saltarello_dnr.outline_rect.toml``, and the drop of each rail was measured by sign-off on the routed
layout of the first floorplan (run R25: 2.14% on VDD and 2.16% on VSS) and of the release (run R27: 2.14% and 2.31%).

14.5 Spare cells and scan
-------------------------

The spare stage lays its grid over the whole box, which has no inner corner, with the margins of section 9.4. At the
L's pitch of 17 um the window row, the blend pair and the vector memory took so many grid points that 65 islands were
left, 1.44% of the routed cell area (run R25). The rectangle's pitch is therefore 16 um, set in
``flow/rect/placement.tcl`` (``spare_pitch``), which gives the islands listed below (run R26).

=========================================================  ====================
Item                                                       Value
=========================================================  ====================
Islands on the 16 um grid                                  78
Cells, area                                                1,092, 138.7 um2
Share of the 7,517 um2 of standard cells at the stage      1.85%
Share of the 8,102 um2 of standard cells after routing     1.71%
Farthest row position from an island's centre              14.2 um
=========================================================  ====================

The 16 scan chains are stitched by location in the rectangle's own placement, so its chains and scan patterns are
its own and differ from the L's.

14.6 Flow and sign-off
----------------------

The stages and their scripts are shared. What depends on the outline lies in ``flow/l`` and ``flow/rect``: the box
and rows, the macro places (``floorplan.tcl``), the pin places (``pins.txt``) and the bit-slice lanes with the
placement density (``placement.tcl``). ``make OUTLINE=rect`` builds the rectangle in ``build/flow_rect`` from a copy
of the L's synthesized netlist. The floorplan check and the utilization check take each outline's own bounds, and the
spare stage takes the whole box where the outline has no inner corner.

In release 3.0 every such change had to leave the L as it was, because the four-pipe SoC uses the L's views, clock
windows and hold left to it. ``make signoff`` therefore compared the L's final DEF with that of release 2.1 (the
SHA-256 that begins 754e102c2a0e), and a shared change that could not keep the L identical was not made. Release 3.1
changes both layouts on purpose and records each outline's final DEF instead (section 15.5).
For the same reason the RTL and its synthesis, which both outlines share, are those of release 2.1. Where a report of
the derivative shows that its timing needs an RTL change, that change is a patch of the derivative alone, applied by
make to a copy of the RTL that only the derivative's synthesis reads, with its reason in the run record. None was needed
for release 3.0.

The configuration ``signoff/saltarello_dnr_rect.toml`` reads the rectangle's layout with its locked limits and the
settings shared with the L (macros, scan insertion, unread inputs). The outline goals and the bump map of each outline
lie in a settings file of that outline.

15 Hold repair with hold cells
==============================

15.1 Endpoint split
-------------------

Release 3.1 redoes the hold repair of both outlines with the kit's hold cells ``HB1xp67`` to ``HB4xp67``, as an area
and power recovery. RTL, function, outlines, pins, macros, power grid, spare rule, bit slices and the 16 scan chains
are those of release 3.0, on new base layers. The hold-repair cells of the release 3.0 layouts were first split by the
endpoint behind each chain (run R28, ``make hold-split``). The classes are listed below for the L, with the rectangle
in parentheses. Cells count every buffer of the hold repair, area is the cells' LEF area, and the stages are the tree
stage (cts), the routing stage (route) and the ECO stage (eco).

=========================================  ===============  ===============  ================  ====================
Endpoint class                             Endpoints        Cells            Area (um2)        cts / route / eco
=========================================  ===============  ===============  ================  ====================
Scan inputs (shift paths), gated capture   3,777 (3,531)    4,514 (3,932)    348.9 (300.1)     3,325 / 313 / 876
Scan inputs (shift paths), ungated         177 (262)        267 (358)        22.5 (30.2)       159 / 65 / 43
Blend memory write data                    505 (461)        927 (803)        76.4 (67.0)       623 / 160 / 144
Other memory inputs                        279 (205)        667 (548)        57.1 (48.5)       378 / 225 / 64
Port registers                             213 (262)        252 (309)        20.9 (27.3)       55 / 119 / 78
Flop to flop, gated and ungated capture    341 (255)        383 (224)        29.3 (17.1)       168 / 104 / 111
All                                        5,292 (4,976)    7,010 (6,174)    555.1 (490.3)     4,708 / 986 / 1,316
=========================================  ===============  ===============  ================  ====================

Every cell was a ``BUFx2`` (5,498 in the L) or a ``BUFx4`` (1,512). The scan inputs dominate: each link of a chain joins
one register's QN to the next register's SI with a short wire, and its hold at FF is set by the register's own hold time
with the 8 ps uncertainty and the 16 ps margin, not by the tree: in the L the launch and capture clocks of 91% of the
8,541 links within 60 ps of a hold miss lie within 5 ps of each other, and the median difference is 0.0 ps. These
endpoints need 17 ps at FF in the median and have more than 110 ps of setup slack at SS. The blend write-data pins need
32 ps in the median with as little as 5 ps of setup slack. Of the memories' 1,190 input pins, 784 in the L carry a
hold-repair cell. The ECO stage added 1,316 cells in the L (1,130 in the rectangle), although only one endpoint was
under its 12 ps margin: the router's hold repair pads endpoints that meet the margin unless told otherwise, which the
16, 16 and 12 ps margins already carry.

15.2 Hold cells
---------------

The hold cells are sized by the delay that an endpoint needs. Their delays at 1 fF and 15 ps input slew, from the kit's
RVT Liberty, are listed below with ``BUFx2`` for comparison. The slow-corner delay per picosecond of fast-corner delay
is 1.9 for ``HB1xp67`` and 2.2 for ``HB4xp67``, so a hold cell costs more setup than a chain of ``BUFx2`` for the same
hold, and the cells go only where setup pays for them.

=================  ==========  =================  =================  ======================
Cell (RVT)         Area (um2)  FF delay (ps)      SS delay (ps)      Output slew, SS, 3 fF
=================  ==========  =================  =================  ======================
``HB1xp67``        0.058       17.3 to 18.0       32.9 to 34.4       70 ps
``HB2xp67``        0.073       24.7 to 27.1       47.2 to 55.3       72 ps
``HB3xp67``        0.087       32.5 to 37.1       63.0 to 78.8       77 ps
``HB4xp67``        0.102       41.0 to 48.3       80.3 to 104.5      81 ps
``BUFx2``          0.073       15.7 to 16.6       28.1 to 31.2       27 ps
=================  ==========  =================  =================  ======================

The tree stage places them before its hold repair, by these rules:

1. Every endpoint pin under the 16 ps hold margin at FF is a candidate. Its cell is the smallest that gives the
   missing delay, taken from the sizes at about 1.5 fF (20, 28, 36 and 45 ps at FF, 40, 60, 80 and 105 ps at SS).
2. The endpoint must keep 50 ps of setup slack at SS after its cell, otherwise a smaller cell is taken, or none.
3. Where the endpoint has 200 ps of setup slack or more, as every scan input does, its cell is sized for 10 ps more,
   so that routing does not take it back under a later stage's margin.
4. The cell stands at the endpoint pin, so that a memory pin's transition stays short. Each cell is then timed where it
   stands, and sized up or down by one step in up to three passes.
5. The cells are marked don't-touch, so that the later setup and design-rule repairs and the SLVT swap neither resize
   nor remove them. An SLVT hold cell would give its endpoint 17 ps less hold, more than the margin.
6. The hold repair of every stage tops up with the cells of the set-up's list (``BUFx2`` and larger), and the ECO
   stage repairs only the endpoints under its margin, without padding.

The memories' Liberty limits the transition at their inputs to 227 ps. In release 3.0 the window memories' write-data
nets, each of which reaches four memories, came to 305 ps at SS in the L and 328 ps in the rectangle, with no
hold cell on them. The tree stage therefore gives each net whose memory pins come over 180 ps a ``BUFx8`` at the middle
of those pins, which drives them alone (123 nets in each outline). ``make hold-split`` fails when a memory input is
over its limit.

15.3 Targets
------------

The targets of release 3.1 are set against release 3.0 (run R27) in each outline and are listed below. Release 3.0's
area is that of its LEF cells, 555.1 and 490.3 um2; the plan counted every cell as a ``BUFx2`` and gave 512 and 451
um2, from which the area targets below were set, so they are tighter than 85% of the measured area (471.9 and 416.7
um2).

================================================  =====================  =================================
Target                                            Release 3.0 (L; rect)  Release 3.1, each outline
================================================  =====================  =================================
Hold-repair cells, all stages                     7,010; 6,174           at most 5,257; 4,630 (75%)
Area of the hold-repair cells                     555.1; 490.3 um2       at most 435; 383 um2
Workload power at 800 ps, TT                      89.26; 88.75 mW        not above release 3.0's
Workload power of the L at 889 ps, TT             79.99 mW               not above release 3.0's
Setup at 800 ps, SS                               +9.6; +9.5 ps          at least +5 ps, the L also at 889
Hold at FF, left to the SoC                       +14.3; +14.3 ps        at least 10 ps
Worst transition at a memory input, SS, routed    304.9; 327.9 ps        within 227 ps
================================================  =====================  =================================

The split gives what each class can reach if every endpoint whose setup slack keeps 50 ps after it takes one hold cell
sized by its delay, with ``BUFx2`` for what the largest cell leaves, and the rest keeps its buffers. On the endpoints of
release 3.0 that is listed below by class, for the L with the rectangle in parentheses.

=========================================  ===============  ===============  ================
Endpoint class                             Release 3.0      Reach, cells     Reach, area (um2)
=========================================  ===============  ===============  ================
Scan inputs (shift paths)                  4,781 (4,290)    3,992 (3,812)    261.2 (240.9)
Blend memory write data                    927 (803)        845 (739)        68.4 (59.4)
Other memory inputs                        667 (548)        518 (423)        43.1 (35.3)
Port registers                             252 (309)        238 (306)        18.2 (25.3)
Flop to flop                               383 (224)        343 (255)        22.4 (16.4)
All                                        7,010 (6,174)    5,936 (5,535)    413.4 (377.4)
=========================================  ===============  ===============  ================

The cell count that this reaches is above the L's target, since release 3.0 had 5,292 endpoints with a hold-repair cell
and each needs at least one. The count target is met only because fewer endpoints need a cell once the ECO stage stops
padding: the scan inputs of the L take 3,516 cells at 3,481 links in release 3.1, against 4,781 cells at 3,954 links.
The release record compares each class with this derivation. The power, setup and hold targets are goals of the sign-off
configurations (power at most 89.256, 79.992 and 88.755 mW, setup at least 5 ps at 800 ps); the counts, areas and memory
transitions are measured by ``make buffer-counts`` and ``make hold-split``.

15.4 Area estimate
------------------

The area estimate of section 9.2 carries 2,400 hold buffers of 0.073 um2 at the macro inputs, 175 um2. The split shows
that the hold repair is mostly at the scan links, and release 3.1 restates the allowance in its own cells as listed
below for the L. The estimate rises by 165 um2, or 0.5 points of utilization over the L's 31,083 um2, which the
outline of section 9.2 holds.

==============================================  =========  ==================  ==========
Endpoints                                       Count      Cells               Area (um2)
==============================================  =========  ==================  ==========
Scan links, one ``HB1xp67`` or ``HB2xp67``      3,500      3,500               230
Memory inputs, hold cell and ``BUFx2`` top-up   620        980                 80
Port registers and flop to flop                 400        420                 30
Hold allowance                                  4,520      4,900               340
==============================================  =========  ==================  ==========

15.5 Build
----------

Both layouts are new in release 3.1. Each outline's final DEF of the release run is recorded by its SHA-256 in
``flow/l/final_def.sha256`` and ``flow/rect/final_def.sha256``, written by ``make def-record``, and ``make signoff``
compares both final DEFs with them. ``make lef-compare`` builds the floorplans of release 3.0 from its tag and
compares each outline's abstract with them, since pins, supply straps and outline are unchanged.
