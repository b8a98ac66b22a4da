Release 1.3 patches
===================

Release 1.3 adds bit 6 of ``ALARM``, skew timeout: the aligner registers a pulse whenever it
abandons an attempt with its skew timer at the limit and not every port started, and the
register file keeps it as a sticky bit that a write of 1 clears. Releases 1.0 to 1.2 stay
buildable, so ``rtl/``, ``tb/``, ``eco/*.patch`` and ``lp/`` are left exactly as released and
the change is kept here. The folder is apart from ``eco/`` itself because ``eco/*.patch``
builds release 1.1's copy.

``rtl.patch``
   The ``skew_timeout`` pulse in ``rtl/gbx_aligner.sv``, its way out of ``rtl/gbx_core.sv``
   and into ``rtl/gbx_top.sv``, and bit 6 in ``rtl/gbx_regfile.sv``.
``tb.patch``
   The testbench's expected ``ALARM`` with bit 6 in every run, the resets inside a timed-out
   phase of ``lock_loss``, and the register file testbench's new input and cases.

``make meco-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/gbx_top_meco/src``, applies
``eco/*.patch``, ``lp/*.patch`` and then the patches here, each set in name order with
``patch -p1``, and writes the copy's design description. Simulation and sign-off of release
1.3 (``signoff/gbx_top_meco.toml``) read that copy. The layout is not built from this RTL:
``make gbx_top_meco-final`` wires the new logic from release 1.2's spare cells on its routed
top, as run 025 describes, and the equivalence checks prove that netlist equal to the copy.
