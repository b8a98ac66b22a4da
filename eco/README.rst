Release 1.1 patches
===================

Release 1.1 adds the ``ALARM`` register (0x018) to the register file. Release 1.0's sources
in ``rtl/`` and ``tb/`` stay exactly as released, so that ``make signoff`` still rebuilds
release 1.0, and the change is kept here as patches against them:

``rtl.patch``
   The register, its events and its clearing write in ``rtl/gbx_regfile.sv``.
``tb.patch``
   The checks of ``ALARM`` in the top testbench's runs, and a testbench of the register file
   alone (``tb/gbx_regfile_tb.sv``) for what the top cannot reach: an alignment or parity
   event in the exact cycle of a clearing write, and events after the counters saturate.

``make eco-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/gbx_top_eco/src``, applies
every patch here in name order with ``patch -p1``, and writes the copy's design description,
which names the patched files and keeps the others at their released paths. Synthesis,
simulation and sign-off of release 1.1 (``signoff/gbx_top_eco.toml``) read that copy. The
layout change itself is the functional ECO stage, ``make gbx_top_eco-final``, described in
run 023.
