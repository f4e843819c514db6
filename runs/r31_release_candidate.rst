.. ============================================================
.. r31_release_candidate.rst
.. Release 3.2 candidate: reset checks, shift timing, ready budget
.. ============================================================

===========================================================
R31 Release 3.2 candidate, first build of both outlines
===========================================================

1 Run
=====

Commit 10a4e53 was built from a fresh clone with an empty build folder (``make signoff SIGNOFF_FLAGS=--record``, 8
threads, both layouts side by side on 4 threads each). It holds the three changes of release 3.2 described in
section 2. The three sign-off runs ended as below.

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12) [open: tool: the design check allows twelve bench runs, ...]
   SIGNOFF OPEN saltarello_dnr_1250 (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN saltarello_dnr (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN saltarello_dnr_rect (not signed off): 26 passed; open: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   hold_split: FAIL, a macro input's transition (251.2 ps) is over the limit (227 ps)
   signoff: own checks of the rectangle FAILED

Every own check of the L passed. In the rectangle ``make hold-split`` failed, so this build was not released. The
open design item and the failed check are described in sections 3 and 4. Run R32 is the release.

2 Changes
=========

**Look-back assertions.** The bench run ``reset_short`` of the locked testbench holds ``rst_n`` low for three edges
once 192 output beats are taken. On the RTL of release 3.1 it ended on the forward engine's ``depth`` check:

.. code-block:: text

   [5299000] %Error: dnr_dct8_forward.sv:316: Assertion failed in saltarello_dnr_tb.dut.u_dct_row.u_engine.depth

``depth``, ``depth_in``, ``depth_out`` and ``cube_write_cycle`` compared the valid of N cycles before with the present
one under ``disable iff (rst)`` alone. After a reset shorter than N, ``$past`` returns a valid sampled before the
reset, which cleared the pipeline behind it. Each module now counts the cycles since ``rst`` in a register that only
the checks read, and each check starts only once ``rst`` has been 0 for its whole window. The other assertions of the
RTL compare present values, or state registers that ``rst`` clears with the pipeline, and were not changed. With the
mend ``reset_short`` ends BENCH PASS. The sweep ``make bench-reset-sweep`` (tests, section 6) applied resets of 3, 4
and 5 cycles at 256 phases each: all 768 trials passed. On a copy with the old assertions each length failed, and the
copy run past each firing counted the trials below, out of 128 for each trigger.

===  ==================================  ==============  ===============
L    Assertion                           Input trigger   Output trigger
===  ==================================  ==============  ===============
3    ``u_dct_row.u_engine.depth``        123             128
3    ``u_dct_col.u_engine.depth``        111             128
3    ``u_dct_col.cube_write_cycle``      43              48
4    ``u_dct_col.cube_write_cycle``      29              32
5    ``u_dct_col.cube_write_cycle``      15              16
===  ==================================  ==============  ===============

Every output beat of those trials was right, so each firing was false. ``depth_in`` and ``depth_out`` of the inverse
engine did not fire in any trial: their look-back of 2 cycles is shorter than the shortest reset that reaches the
engine. Their window check was added by the same reasoning but no test shows it to be needed. The synthesized netlist
of this RTL is byte for byte that of release 3.1's RTL under the same constraints, and ``make eq-freeze
FREEZE_COMMIT=c2cd2bd`` ended ``Verdict: EQUIVALENT``.

**Shift constraints.** With ``scan_en`` at case 1 the kit's clock gate passed no clock in OpenSTA, so the registers
behind the 200 gates had no timed path in the shift mode. ``constraints/shift.sdc`` now sets the gates' ``SE`` pins to
0 with their enables free. The new check ``make shift-timing`` counted the register data pins of this build's final L
with both files.

=====================================  ==================  ===============
Register data pins of the L (8,723)    Release 3.1 file    Release 3.2
=====================================  ==================  ===============
Timed                                  619                 8,528
Spare flops, clocks tied               158                 158
Constant data input                    37                  37
Other untimed                          7,909               0
=====================================  ==================  ===============

With every register timed, sign-off's shift hold at FF is +9.8 ps on the L and +9.5 ps on the rectangle, the same
paths as in the func mode, and shift setup at SS is +1,607.9 ps and +1,626.4 ps, so no hold fault was uncovered.
The timer reports each gate's case as differing from the value that ``scan_en`` propagates (message 1521); sign-off's
constraint checks passed with it, and ``scripts/top_hold.tcl`` reads the file with that message suppressed.

**Budget of s_axis_tready.** ``constraints/func.sdc`` gives ``s_axis_tready`` the input side's budget (400 ps at
1.25 GHz, 445 ps at 1.125 GHz) in place of the output side's (320 and 356 ps). Its worst path, from the reset
pipeline's middle stage, has +45.8 ps at 800 ps and +89.8 ps at 889 ps at SS.

3 Bench runs over the design check's bound
==========================================

The sign-off design check allows twelve bench runs, and the locked testbench with ``reset_short`` beside
``reset_mid`` has thirteen. The bench, gate-level and mutant checks ran all thirteen and passed. ``make bench``, with
those thirteen and ``slot_reuse``, took 4.3 s together in Verilator against the design file's 40 s. The item stays
open as a pending row whose reason starts with ``tool:`` (``signoff/pending``), and ``make bench``, which now fails
when its runs take longer together than the design file's time (seen to fail with a limit of 0.5 s), stands in.
Every configuration therefore ends SIGNOFF OPEN, not PASS.

4 Memory input of the rectangle
===============================

The change of ``func.sdc`` gave synthesis a different netlist (43,733 cells against 44,696), so both layouts are new.
In the rectangle the write-data net ``_014207_`` runs from one gate to ``wd_in[4]`` of the four window memories. The
tree stage buffers memory input nets over 180 ps on the placement estimate, which this net was not, and after routing
it reached 251.2 ps at SS against the memories' 227 ps. Sign-off's electrical check did not report it (design review,
G13). The ECO stage now buffers any memory input net over 200 ps on the extracted parasitics, with the tree stage's
procedure (``flow/macro_inputs.tcl``). On the L no net is over 200 ps and its final DEF did not change. Run R32 holds
the result.

5 Not checked
=============

The views, ``make lef-compare``, ``make views-power`` and the release run of the sign-off command were not run on
this build, since the rectangle was built again.
