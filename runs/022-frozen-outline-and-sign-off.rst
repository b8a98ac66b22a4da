022 Frozen outline and sign-off
===============================

Run 021 left the top one column of sites wider than the outline fixed at RTL freeze (28,086
against 28,084 um2), because its outline script sizes the die from the netlist's area. Its
one rebuild at the frozen width (219.402 um, commit 403fde1) failed three checks. This run
found the cause of each on that layout, changed the flow and the chain tracer, and rebuilt
both levels from a clean clone.

The frozen-outline layout
-------------------------

Every figure in this section is from the rebuild at commit 403fde1 (the second clean clone
of run 021) and from sessions on its routed database with sign-off's extraction of it.

::

   fail slew/func/SS: 1 pins over; worst hold14210/A 0.3843 ns (at most 0.32)
   FAIL hold slack -3.2 ps                    (flat timing, shift, FF, at out1_data[127])
   FAIL _05600_ reaches 0 scan stages         (scan chain trace, before the scan shift run)

**Scan trace.** Timing repair had put a ``CKINVDCx16`` (``rebuffer4229``) on the scan link
from ``u_core_reset_pipe.pipe_reg[1]`` to ``u_core.u_rebuild1.queue_ca[0]``, taking the
clock inverter as a data inverter. ``scripts/scan_chains.py`` followed only ``INV``, ``BUF``
and ``HB`` cells, so the trace stopped at that cell. The tracer now counts ``CKINVDC`` cells as
inverters, and traced all 21,104 scan flops of that netlist into the 25 chains. A new bad
case, a copy of the placed partition with one scan input tied low, must make the tracer
report a cut link (``make -f tools/checks.mk checks-cases``), and it does.

**Slew.** ``hold14210/A`` is the load of ``hold19483``, a ``BUFx2`` that the ECO stage added
between two hold buffers at x = 3.6 and 4.0 um, beside the port strip, and that the repair
legalized at x = 120.5 um, past the partition, where the nearest free site was. The 117 um
of wire there and back broke the slew limit. The repair had added 964 buffers for 35 ends
under its 10 ps margin, because by default it also pads ends that already meet the margin.
The rows beside the port strip and in the channels are full, so many of them landed far
from their nets: 213 new cells stood over 10 um from the box of their nets' other pins.

**Output hold in flat timing.** The shift constraints hold every output to the test clock
at the register nearest the mean arrival. The top sees the partitions as views, so the ECO
stage picked one of its own registers (``u_core.u_window1.gen_entry[3].block_q[0]``, 208.9 ps
at FF); flat timing, with the partitions' registers linked in, picked
``u_port0/u_eb.g_entry[10].word[96]`` (232.6 ps), which also shares less of the tree with
the output registers. For ``out1_data[127]`` the requirement was 32 ps later in flat timing
(24 ps of arrival, 8 ps of common path pessimism), for the APB outputs 24 ps later. The ECO
stage left ``out1_data[127]`` 30.9 ps of hold; flat timing read -1.4 ps.

ECO variants
------------

Each row is one ECO stage on the frozen-outline routed database, with sign-off's extraction
of that database (``make gbx_top-eco`` with ``ECO_SPEF_DIR`` set). Electrical and flat timing
are sign-off's ``parasitics,electrical,slack`` groups and the project's flat timing script
on the result. A dash is a figure that was not taken.

=====================================================  =======  ==============================  =============
ECO stage                                              Buffers  Slew, sign-off (SS)             Flat hold,
                                                                                                shift, FF
=====================================================  =======  ==============================  =============
as in run 021                                          964      1 pin over, 0.384 ns            -3.2 ps
outputs +60 ps, slew repair on estimates               1,881    not signed off (301 ends        --
                                                                padded)
outputs +25 ps, slew repair on estimates               1,112    3 pins over, 0.402 ns           --
as above, far cells moved back and legalized           1,112    --                              --
(213 moved; the farthest still 117 um off)
as above, repeaters on new wires over 40 um            4,265    not signed off: 3,153           --
                                                                repeaters, setup -100 ps at SS
outputs +25 ps, second slew round on routed wires      1,112    1 pin over, 0.334 ns            --
as above, hold padded only under the margin            87       0 pins over                     -1.4 ps
outputs +30 ps against the constraints' register       172      0 pins over, worst 0.233 ns     +8.2 ps
=====================================================  =======  ==============================  =============

The whole sign-off of the third row gave SIGNOFF FAIL on electrical, and on record, whose
figures were still those of run 021 (28 checks passed). The
moving of far cells and the repeaters were dropped. In the last row the margin on the outputs
is taken against the register that the constraints chose, picked before the extraction is
read: picked after it, the mean fell on ``u_regs.parity_count[51]``, and the 25 ps margin did
not reach ``out1_data[127]``. The flow now has (commits 934f47d and a7e7b5f):

* hold repair in the ECO stage that pads only ends under the 10 ps margin, an option of the
  layout tool that the tools' make include passes in ``ECO_HOLD_REPAIR_ARGS``
* ``ECO_SHIFT_OUTPUT_HOLD = 30`` at the top: in shift the outputs are held 30 ps longer in
  the ECO stage than the constraints ask, against the register that they chose. Sign-off's
  constraints are unchanged.
* a second round after detailed routing that extracts the routed layout with the router's
  rules and repairs slew and load with 10% in hand, then routes what it changed. On the
  final layout it found nothing to mend.

Clean rebuild
-------------

``make signoff THREADS=8`` ran in a fresh clone of commit d96fe07 with an empty HOME, from
01:02 to 01:30, 28 minutes. It rebuilt both levels from the RTL to GDS, ran the top's ECO
stage and gave each level a whole sign-off run with ``--record``, then the project's own
checks. The top's outline script warned that the netlist asks for 219.456 um and kept the
frozen 219.402 um.

::

   SIGNOFF PASS gbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        2 of 2 items passed, 0 s          (die_area_um2 28079, at most 28084)
   SIGNOFF PASS gbx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO stage added 172 hold buffers for 124 ends and rerouted 299 nets, and its second
round found no slew or load to mend. Its test clock gaps on sign-off's extraction:

::

   [INFO FLW-0981] u_port0: rx pin +20.0 ps (slow) and +19.3 ps (fast) from the core pin in shift
   [INFO FLW-0981] u_port1: rx pin +27.4 ps (slow) and +25.4 ps (fast) from the core pin in shift
   [INFO FLW-0981] u_port2: rx pin +35.1 ps (slow) and +28.5 ps (fast) from the core pin in shift
   [INFO FLW-0981] u_port3: rx pin +36.7 ps (slow) and +29.8 ps (fast) from the core pin in shift

=========================================  ================================  ================================
Figure                                     Run 021 (commit 575aa54)          This run (commit d96fe07)
=========================================  ================================  ================================
top die                                    219.456 x 127.98 um, 28,086 um2   219.402 x 127.98 um, 28,079 um2
top sign-off                               FAIL on die_area_um2              PASS
top setup and hold, worst                  +65.5 ps, +5.6 ps                 +91.0 ps, +9.9 ps
top slew, worst (SS)                       0.301 ns                          0.233 ns
top power, workload (TT)                   91.8 mW                           91.1 mW
top IR drop                                1.49%                             1.50%
test clock gap, worst SS and FF            +49.4 ps, +40.2 ps                +36.7 ps, +29.8 ps
flat timing, hold, func SS and FF          +39.3 ps, +5.5 ps                 +39.3 ps, +10.4 ps
flat timing, hold, shift SS and FF         +39.3 ps, +5.5 ps                 +39.3 ps, +8.2 ps
flat timing, setup, func SS                +65.4 ps                          +82.6 ps
port register skew (R6), SS                26.7 to 41.0 ps                   24.9 to 31.2 ps
port register skew (R6), FF                33.2 to 39.2 ps                   15.9 to 16.9 ps
core_clk across the hierarchy, SS          412.6 ps, 66.3 ps                 383.5 ps, 48.5 ps
rx clock trees, SS                         265.1 to 267.8 ps, 16.3 ps        266.1 to 274.1 ps, 16.3 ps
Gray pointers, SS                          339.0 ps, 139.7 ps spread         339.0 ps, 138.9 ps spread
SLVT share, top                            3.0%                              2.0%
scan shift, four-state reset check         pass, pass                        pass, pass
=========================================  ================================  ================================

The hold option then moved from the ECO script to the tools' make include (commits 3c1acaf
and af06655), and ``make signoff THREADS=8`` ran again in a fresh clone of commit af06655,
from 01:54 to 02:22. It gave the same verdicts, the same DEF and netlist of both levels
byte for byte, GDS files that KLayout compares equal, the same recorded figures and the same
own check reports, and every own check passed. The figures here and in the README hold for
both commits.

The partition was rebuilt to the same layout as in run 021, figure for figure (setup
+140.3 ps, hold +13.2 ps, 3,381 um2). Every one of the project's own checks passed: flat
timing in both modes at SS and FF, clock trees, Gray pointers, SLVT share, scan shift through
all 25 chains and the four-state reset check. The test clock gaps all lie within the
partition's 40 ps budget, so signoff/pending is empty.

Release
-------

``signoff run --release`` ran in the same clone on the same layouts, each level with an
output folder of its own, the partition with ``-j 4`` and the top with ``-j 8``. Only each
level's own bench counts there.

::

   SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
                 (lines 100%, branches 99.4%, mutants 28 of 30 and 20 of 20)
   SIGNOFF PASS gbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                 (lines 99.7%, branches 99.2%, mutants 29 of 30 and 18 of 20)

The check lines are in runs/signoff-excerpts.rst. ``make handoff`` then wrote the views of
both levels from the same build, and both read back cleanly (``HANDOFF VIEWS PASS``, the
top's MANIFEST giving its outline as 219.402 x 127.980 um), ``make gray-report-doc`` wrote
doc/gray_pointers.rst (16 rows, none failing) and ``make gbx_top-floorplan-image
gbx_top-doc-image gbx_top-check`` redrew the top's pictures and measured its starting
utilization (53.0%).
