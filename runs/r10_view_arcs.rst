.. ============================================================
.. r10_view_arcs.rst
.. Port arcs of the SS timing model
.. ============================================================

====================================
R10 Port arcs of the SS timing model
====================================

1 Cause
=======

The SS model of runs R08 and R09 failed the port-arc check on one arc, the setup of ``s_axis_tdata[15]``. On the R09
layout (``build/flow``) the model gives 37.77 ps and the layout 16.70 ps. The fall constraint agrees (15.45 ps in the
model, 14.70 ps on the layout), so only the rising path is read differently.

The model writer and OpenSTA were asked for the same path on the same layout and SPEF. Every net, load and slew
agrees, and the two AO32 gates alone differ. Both have two inputs on one net. ``_065921_`` takes ``net29`` on A2 and
A3, and ``_065922_`` takes ``_028217_`` on A2 and A3:

.. code-block:: text

   writer   10.693  137.864   97.762  832.118 ^ _065921_/Y (AO32x1_ASAP7_75t_L)
   writer    0.644   19.935   52.386  890.875 ^ _065922_/Y (AO32x1_ASAP7_75t_L)
   OpenSTA   10.69   137.84    89.76   144.71 ^ _065921_/Y (AO32x1_ASAP7_75t_L)
   OpenSTA    0.64    19.22    39.57   190.65 ^ _065922_/Y (AO32x1_ASAP7_75t_L)

The writer's delay calculation of both arcs shows the same table value as OpenSTA and adds a term for inputs that
switch together:

.. code-block:: text

   A2 ^ -> Y ^   Table value = 85.466   Inputs that switch together: delay 7.640
   A2 ^ -> Y ^   Table value = 37.689   Inputs that switch together: delay 12.202

With the 1.05 late derate, (7.64 + 12.20) x 1.05 = 20.8 ps, which is the difference of the arc. When two series
inputs of the AND stack rise together, the stack turns on later than with one input rising against a steady one, and
the Liberty tables hold only the latter. The writer therefore times gates whose inputs share a net as switching
together by default, whereas OpenSTA, and with it sign-off and the layout side of the check, takes one input at a
time. On a parallel stack the same effect makes the early edge sooner, so the hold constraints grow as well. The
effect only ever moves the model to the safe side.

The models were written once more with the shared inputs timed one at a time and nothing else changed. Every arc of
that pair then agrees with the layout within 0.6 ps at both corners. All the pessimism of the model, including the
hold arcs up to 16 ps that the 15 ps allowance had covered, comes from shared inputs, not from ports whose fanout
reaches several clock branches.

2 Change
========

The shipped models are unchanged and keep the writer's conservative reading. For SS and FF the views target writes a
second model with shared inputs timed one at a time (``work/tables/``), times its arcs in the same way, and passes
them to ``scripts/check_view_arcs.py`` with ``--tables``. The share of each arc is the difference between the two
models. The check then requires the following:

* the second model agrees with the layout within the 3 ps tolerance,
* the share never lies on the unsafe side by more than that tolerance,
* the shipped model agrees with the layout within the tolerance plus the arc's own share.

An arc that passes only by its share is listed as ``SHARED``. The allowance is thus the bound of its reason and is
measured for each arc, not fitted to the figure. ``flow/views.tcl`` applies the timer setting from
``MODEL_SETTINGS``, which the make include sets. ``tests/cases/view_arcs/tables_bad.txt`` hides a 10 ps error of the
table reading under a share and fails the check, and ``model_bad.txt`` still fails it as before.

3 Result
========

``make views-layout`` on ``build/flow`` (run R09) printed the lines below.

.. code-block:: text

   arcs: SS setup            142 ports, largest difference +21.07 ps at s_axis_tdata[15]
   arcs: SS setup             87 ports with shared inputs, largest share 21.03 ps at s_axis_tdata[15]
   arcs: SS setup            142 ports by the tables, largest difference +0.17 ps at scan_in[2]
   arcs: SS hold             142 ports, largest difference +15.96 ps at s_axis_tlast
   arcs: SS hold              65 ports with shared inputs, largest share 16.05 ps at s_axis_tlast
   arcs: SS hold             142 ports by the tables, largest difference -0.15 ps at s_axis_tdata[42]
   arcs: SS clock_to_out_max 102 ports, largest difference +0.60 ps at m_axis_tdata[65]
   arcs: SS clock_to_out_min 102 ports, largest difference -0.49 ps at scan_out[8]
   arcs: PASS, 488 arcs, 437 within 3.0 ps, 51 pessimistic by their shared inputs and 0 more pessimistic in the model
   arcs: FF setup            142 ports, largest difference +6.19 ps at s_axis_tdata[15]
   arcs: FF setup             89 ports with shared inputs, largest share 6.16 ps at s_axis_tdata[15]
   arcs: FF hold             142 ports, largest difference +8.79 ps at s_axis_tlast
   arcs: FF hold              74 ports with shared inputs, largest share 8.85 ps at s_axis_tlast
   arcs: PASS, 488 arcs, 430 within 3.0 ps, 58 pessimistic by their shared inputs and 0 more pessimistic in the model

The check before and after the change is compared below for the R09 layout.

======  =========================================  =========================================
Corner  Before                                     After
======  =========================================  =========================================
SS      Fail, 437 within 3 ps, 50 wide, 1 fault    Pass, 437 within 3 ps, 51 shared, 0 wide
FF      Pass, 430 within 3 ps, 58 wide             Pass, 430 within 3 ps, 58 shared, 0 wide
======  =========================================  =========================================

4 Open points
=============

The 15 ps allowance (``ARC_PESSIMISM``) is still passed to the check, although no arc uses it now, and the
integration notes still give the several clock branches as its reason. The R08 layout was not run again. The size of
the shared-input term was taken from the model writer and not checked by circuit simulation. Sign-off reads every
gate with shared inputs by its tables, also inside the block, so its setup and hold are optimistic there by the
same kind of term.
