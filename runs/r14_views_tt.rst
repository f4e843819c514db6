.. ============================================================
.. r14_views_tt.rst
.. Views of the release layout with the TT model compared
.. ============================================================

=========================================================
R14 Views of the release layout with the TT model checked
=========================================================

1 Run
=====

Up to run R13 the views target wrote the TT timing model but compared only the SS and FF models with the layout's
port timing. From commit bceb707 it writes the second model, with gate inputs that share a net taken one at a time,
and runs the port-arc check at SS, TT and FF alike (``MODEL_CORNERS`` in the make include). The same commit moves the
recipes of the views, the layout picture and the sign-off run into a make include of their own, so that a change of a
views recipe redoes the views and no layout stage; the clock-tree stage key hashes the include of the layout stages.

A fresh clone of commit bceb707 was made in the project's work area with an empty build folder and built by
``make views``, with 8 cores for the flow and 4 for the timing sessions of the views. The flow reached GDS in 13
minutes and the whole took 1,433 s. The flow scripts, constraints and RTL are those of release 1.1 (commit f4fca31),
and the run's ``final.def`` equals that of R13 byte for byte (SHA-256 adf20d46...14031). A build of commit 95031bb in
the main work area earlier the same day gave the same ``final.def``, and its views, written by the views recipe of
bceb707, give the same SS, TT and FF models, abstract and netlist as R14, file for file. The sign-off was not run
again: the layout is that of R13, whose sign-off stands.

2 Port arcs
===========

The ``arcs:`` lines of the views log give the following, one block per corner.

.. code-block:: text

   arcs: TT setup            142 ports, largest difference +11.30 ps at s_axis_tdata[15]
   arcs: TT setup             89 ports with shared inputs, largest share 11.24 ps at s_axis_tdata[15]
   arcs: TT setup            142 ports by the tables, largest difference +0.21 ps at scan_in[1]
   arcs: TT hold             142 ports, largest difference +12.27 ps at s_axis_tlast
   arcs: TT hold              71 ports with shared inputs, largest share 12.32 ps at s_axis_tlast
   arcs: TT hold             142 ports by the tables, largest difference -0.13 ps at scan_in[3]
   arcs: TT clock_to_out_max 102 ports, largest difference +0.42 ps at scan_out[11]
   arcs: TT clock_to_out_min 102 ports, largest difference -0.34 ps at m_axis_tdata[24]
   arcs: PASS, 488 arcs, 441 within 3.0 ps, 47 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: PASS, 488 arcs, 437 within 3.0 ps, 51 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: PASS, 488 arcs, 432 within 3.0 ps, 56 pessimistic by their shared inputs and 0 more pessimistic in the model

The three ``PASS`` lines are SS, TT and FF in that order. The SS and FF figures equal those of R13. At TT the second
model agrees with the layout within 0.21 ps on every input arc, and all that the shipped model adds lies in the
shared-input share of each arc, at most 11.24 ps on a setup and 12.32 ps on a hold constraint. The TT check takes the
macro arcs at the constraints' derates of 0.69 and 1.53, which apply in every corner, so at TT it compares the model
and the layout under the same pessimism for the macros rather than under their typical views.

The timing reports of the views are those of R13: setup at SS +0.90 ps in the func mode and +1,557.45 ps in the
shift mode, hold at FF +15.49 ps in both, on the timer's reading of the router's SPEF with budgets from the mean
clock arrival (integration notes, section 4).

3 Not checked
=============

The TT model is compared with the layout's port timing at TT only, as the SS and FF models are at their corners; no
run timed a SoC top at TT. The memory macros have typical views only, under the derates above. Everything else that
R13 lists as not checked stands.
