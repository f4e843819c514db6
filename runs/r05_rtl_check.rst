.. ============================================================
.. r05_rtl_check.rst
.. RTL change for the sign-off rtl check
.. ============================================================

=========================================
R05 RTL change for the sign-off rtl check
=========================================

1 Cause
=======

In R04 the sign-off rtl check stayed open. Its first reader turned two register arrays into memory cells
(``$mem_v2``) that no Liberty file maps, and its second reader stopped at a package import in a module header.

.. code-block:: text

   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
   read_verilog: yosys exited with 1: rtl/dnr_sequencer.sv:7: ERROR: syntax error, unexpected TOK_IMPORT

The check's read script was run again by hand with a cell listing added. It left exactly two memory cells, the
transpose arrays ``u_row_tr.cell_q`` and ``u_idct.u_tr.cell_q``, both ``logic [15:0] cell_q [8][8]`` in
``dnr_transpose``. Each cell of that array is written from its own gated clock, so the memory has 64 write ports on
64 clocks, which the memory mapping leaves alone. Every other unpacked array was mapped to registers. Six modules
imported the package in their header (``dnr_blend``, ``dnr_dct_row``, ``dnr_idct``, ``dnr_sequencer``,
``dnr_temporal`` and the top).

2 Change
========

Commit 71cbfe9 makes each transpose cell a register of its own inside the generate loop, still named ``cell_q``, and
reads the lines from a packed copy of the 64 cells. The slicing script finds the cells by ``*u_row_tr*cell*`` and
``*u_idct*cell*`` as before (1,024 registers each), and scan stitching goes by location. The package's names are
qualified where they are used, because the second reader rejects an import in a module body as well.

3 Proofs and runs
=================

The results on the changed RTL are listed below.

========================================  =====================================================================
Step                                      Result
========================================  =====================================================================
Check's read script, first reader         no ``$mem_v2`` left (flops, 173 clock gates, 9 macros)
Check's read script, second reader        passes the headers, stops at the concurrent assertions of
                                          ``dnr_cube`` (not needed, the first reader succeeds)
Testbench, 11 runs                        11 passed, 0.389 samples per cycle
``make eq-freeze``                        EQUIVALENT in 29 s, registers paired freely, scan_en at 0
``make eq-freeze`` on a broken netlist    NOT-EQUIVALENT (one AND2 of the netlist swapped for an OR2)
``signoff run --only rtl``                PASS, 7 of 7 items, 441 s
========================================  =====================================================================

The sign-off excerpt reads:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 441 s
           note: compared only with scan_en = 0
           note: not a full proof: 1964 of 25055 compare points rest on 20000 random cycles
                 (u_blend.product[0][10], u_blend.product[0][11], u_blend.product[0][12] and 1961 more)

The pending row of the rtl check was removed. ``make eq-final`` stays as an own check of the routed netlist.

4 Not checked
=============

The check's pass on the blend products rests on random simulation for 1,964 compare points, as its note says.
``make eq-final`` proves the routed netlist equal to the RTL in full and covers those points. The second reader was
not made to read the whole RTL, because it does not accept concurrent assertions.
