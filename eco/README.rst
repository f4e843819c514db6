.. ============================================================
.. README.rst
.. Patches of the release 1.2 change
.. ============================================================

===========================
Release 1.2 change patches
===========================

Release 1.2 adds the clear of ``status_error`` (interface specification, sections 2.4 and 4) as a change in metal only
on the layout of release 1.1. The sources in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay those of release 1.1,
so that make rebuilds its layout. The change to them is held in the patches below, which ``make eco-copy`` applies to
a copy in ``build/eco1/src`` with ``patch -p1``. Every target of the change starts from that copy.

===============  ==================================================================================================
Patch            Content
===============  ==================================================================================================
rtl.patch        ``clear_error`` output of ``dnr_config`` and the status register at the top
model.patch      Reference model, case generator (bit 32 of a configuration's second beat no longer random) and the
                 model's tests
tb.patch         Testbench: the directed run ``clear_error`` and the check of the fall of ``status_error``
cases.patch      Test cases as the patched generator writes them
design.patch     The run ``+test=clear_error`` in the design file
===============  ==================================================================================================

The copy's file list and design file are then rewritten to name the copy's files, so the sign-off configuration
``signoff/saltarello_dnr_eco1.toml`` and the simulator read the patched sources from the repository root. Synthesis of
the patched RTL runs in ``build/eco1/flow``, and its netlist is the configuration's synthesized netlist. The layout
change itself is the stage ``flow/eco_clear_error.tcl`` on the final layout of release 1.1, which writes the changed
layout to ``build/eco1/layout``.

A patch is written as the difference between the release 1.1 tree and the changed one, with ``a/`` and ``b/``
prefixes and paths from the repository root.
