023 Release 1.1: ALARM as a functional ECO
==========================================

Release 1.1 adds the sticky register ``ALARM`` (0x018) to the register file. The chip has
already placed release 1.0, so the change was made on release 1.0's final top database, after
its timing ECO stage, and not by building the top again. The released sources and scripts are
unchanged: ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to a copy in
``build/gbx_top_eco/src``, from which the change is synthesized, simulated and signed off
(``signoff/gbx_top_eco.toml``). The stage is ``make gbx_top_eco-final`` (scripts in
``flow/gbx_top_eco``, rules in ``mk/eco_layout.mk``) and writes its databases into the flow
variant ``functional_eco``, apart from release 1.0's ``eco`` variant.

What the stage does
-------------------

The patched top is synthesized as the released one was (4 s). As a whole it has 23,256
cells against the release's 22,683, for 17 um2 more area, because synthesis maps the whole
top again a little differently, so only the cones of the changed registers are taken from
it. The registers whose next state
the patch changes are named in ``mk/eco_layout.mk``: the six ``u_regs.alarm_reg`` flops, the
read data bits ``u_regs.read_data[5:0]``, which the read mux now fills at index 6, and
``u_regs.error``, which index 6 no longer raises. The other registers that a write reaches
see no write at index 6, so their logic is the same. ``scripts/eco_cones.py`` takes the fan-in
cones of those 13 registers from the new netlist, up to registers, partition and SRAM pins and
ports, whose names match in both netlists. The equivalence check at the end is what shows that
the list is complete.

On the database the stage then:

* adds the 400 gates of the cones and the six flops as scan flops (``SDFHx1``), on the
  ``core_clk`` leaves and ``scan_en`` nets of their neighbours, and moves the D pins of the seven
  released registers to the new cones;
* removes the 215 released cells that then drive nothing (``layout_removed_cells.txt``);
* puts the new flops into the scan link ``u_core.u_store.lane_word[97]`` to ``lane_word[157]``
  of chain 17, which grows from 744 to 750 flops;
* places the new cells with every released cell locked, after removing the fillers within
  5 um of each new cell's first place (13,501, laid again at the end);
* repairs setup, hold in both modes and slew on the nets it changed only, with the repair of
  release 1.0's timing ECO;
* routes the 1,050 changed nets again (incremental global route, then detailed route of their
  wires), extracts the routed layout, and writes GDS through the stock flow's last steps.

The whole stage takes 74 s on 8 threads. The router left no violation.

.. image:: ../doc/images/gbx_top_eco_changes.png
   :width: 600

The picture (``make gbx_top_eco-doc-image``) shows the macros in grey, the 458 added logic
cells in red and the six ``ALARM`` flops in green. Most of the new read and error logic lies in the
east of the core, among the register file's calendar and PHY-map flops (x from 144 to
218 um), and the rest along the channels towards the other registers that the read mux
reads.

::

   [INFO FLW-1103] 406 cells added for 13 registers
   [INFO FLW-1104] 215 cells of the released cones removed
   [INFO FLW-1113] cells added 464, removed 215, resized 0, moved 0
   [INFO FLW-1115] router violations 0

What failed on the way
----------------------

The first stage let its repair on the routed wires work on every net. It rebuffered the
released net ``read_addr[59]``, and sign-off then failed slew at 0.36 ns against 0.32 ns.
Both repair rounds now touch only nets that the stage changed, and electrical passes.

Each new cell first went to the mean of the pins that it joins. About 160 of the 400 means
fell inside an SRAM or a partition, and legalization then moved some cells up to 55 um. Such
places now move to the nearest edge of the macro. 75 new cells still landed more than 12 rows
from their first place, at most 22.9 um.

The equivalence check of the final netlist ended undecided after 456 s when it was given the
stages of both the released and the patched synthesis as hints, since the two folders clash.
With the patched synthesis alone it passes in 7 s.

The released testbench fails on the patched RTL in one check: its ``traffic`` run expects
``apb_pslverr`` at 0x018 (``FAIL APB read of 0x018 ends without pslverr``). The patch changes
that check to the new map, as the interface now requires.

Size of the change
------------------

The goals in ``signoff/gbx_top_eco.toml`` bound the frozen check's figures by the size of the
patch:

=================  =======  =====  ============================================================
Figure             Run 023  Bound  Derivation
=================  =======  =====  ============================================================
cells_added        464      510    the 406 cells of the new cones, and at most a quarter more
                                   in repair buffers
cells_removed      215      474    the released cones of the same 13 registers (474 gates), all
                                   that can die
cells_resized      0        0      every released cell is locked
cells_moved        0        0      every released cell is locked
nets_rerouted      1,600    2,400  about 1.9 changed nets for each added or removed cell (1,263
                                   for 679 here), and a quarter again for the router's
                                   neighbours, 2.4 nets a cell at the cell bounds
=================  =======  =====  ============================================================

Test clock gap and hand-off
---------------------------

The gap between the test clock's arrival at each partition's two clock pins was only printed
by release 1.0's timing ECO stage. It is now an own check (``make -f tools/checks.mk
test-clock-gap``) on sign-off's extraction at SS and FF, which fails over the partition's
budget of 40 ps either way, on a pin without a test clock arrival and on missing or partial
parasitics. It runs on both top layouts, since the incremental route could move a clock
trunk. On its bad input, a small top whose ``u_port1`` rx clock runs six buffers behind its
core clock and whose ``u_port2`` rx pin never sees the test clock, it fails as it must:

::

   FAIL u_port1: test clock gap +139.7 ps, over 40 ps
   FAIL u_port2: no test_clk arrival at rx_clk
   TEST CLOCK GAP FAIL (SS, 3 partitions, parasitics none)

The hand-off views now carry sign-off's own extraction of each corner as SPEF, after a check
that sign-off read the same layout as the database being handed off, in place of the router's
extraction. For release 1.0's top that is 74.66 pF of wire capacitance against the router's
80.09 pF, and for the partition 10.52 pF against 11.85 pF. The Liberty views written on the
new SPEF read setup at SS 92.2 ps instead of 81.8 ps at the top, with hold almost the same.
``make handoff`` writes release 1.1's top beside release 1.0's, and its LEF is byte for byte
release 1.0's.

Before and after
----------------

Sign-off figures of release 1.0's top (run 022, equal in the rebuild of c7223f5) and of
release 1.1's, on sign-off's extraction; flat timing, skew, Gray pointers and the test clock
gap from the project's own checks on each layout.

==============================================  =====================  =====================
Figure                                          Release 1.0            Release 1.1
==============================================  =====================  =====================
setup slack, func SS / TT / FF (ps)             +91.0 / +334.7 /       +58.7 / +334.7 /
                                                +397.1                 +398.4
hold slack, func SS / TT / FF (ps)              +39.8 / +21.1 / +9.9   +39.7 / +21.1 / +9.9
setup slack, shift SS / TT / FF (ns)            +5.094 / +5.364 /      +5.102 / +5.368 /
                                                +5.515                 +5.519
hold slack, shift SS / TT / FF (ps)             +39.8 / +22.6 / +10.4  +39.7 / +22.5 / +9.9
flat timing, func: setup SS, hold FF (ps)       +82.6, +10.4           +58.6, +10.2
flat timing, shift: hold SS, FF (ps)            +39.3, +8.2            +39.3, +8.3
core_clk skew and insertion across the          48.5, 383.5            48.0, 383.8
hierarchy, SS (ps)
port registers to top flops, R6, SS / FF (ps)   24.9 to 31.2 /         24.9 to 31.2 /
                                                15.9 to 16.9           16.0 to 16.9
test clock gap, SS / FF (ps)                    +20.0 to +36.7 /       +19.9 to +36.6 /
                                                +19.3 to +29.7         +19.2 to +29.7
Gray pointers, worst delay and spread, SS (ps)  339.0, 138.9           339.0, 139.0
clock skew and latency, own level (ps)          48.7, 326.8            48.1, 327.4
static IR drop                                  1.496%                 1.496%
power, workload (mW)                            91.15                  91.19
die, core, cells' area (um2)                    28,079, 27,961, 4,839  28,079, 27,961, 4,863
placed cells                                    32,465                 32,714
wire length (um), capacitance (pF)              418,418, 74.66         428,992, 77.10
DRC, router violations                          0, 0                   0, 0
stock DRC markers, sampled windows              52,423                 52,991
==============================================  =====================  =====================

The setup loss at SS is on a released path, ``repeat_reg[2]`` to
``u_aligner.mfs_blocks[20]``, whose register now also drives the new read mux. Wire length
grew by 2.5%: the read mux reaches 430 registers spread over the core, whose outputs each gained
a wire to the new cones.

Clean rebuild
-------------

``make signoff`` ran in a clean clone of commit fc45370, with an empty home folder and 8
threads, in 61 minutes. It rebuilt release 1.0 and signed it off, compared its layouts with
the release, ran the functional ECO on its top and signed that off:

::

   SIGNOFF PASS gbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   same build/gbx_port/final.def
   same build/gbx_port/final.v
   same build/gbx_top/final.def
   same build/gbx_top/final.v
   RELEASE LAYOUTS PASS
   FROZEN LIST PASS
   SIGNOFF PASS gbx_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   Verdict: EQUIVALENT (exit 0)
   BENCH PASS

Release 1.0's final DEF and netlist of both levels are byte for byte those of a clean rebuild
of commit c7223f5 (``runs/release-1.0.sha256``), which in turn equal those of the rebuilds of
d96fe07 and af06655 in run 022. Every own check passed on both top layouts: flat timing in
both modes at SS and FF, the clock trees with R6, the Gray pointers, the test clock gap, the
SLVT share, the scan shift through all 25 chains and the four-state reset check. The ECO's
final DEF and netlist are byte for byte those of the development build from which the figures
above were first taken, so every figure in this record is the clean rebuild's as well.
Sign-off of ``gbx_top_eco`` counted 30 of 30 mutants and 18 of 20 in control logic, and 99.7%
of lines and 99.2% of branches.

``signoff run signoff/gbx_top_eco.toml --release -j 8`` in the same clone, on the same
layouts, gave ``SIGNOFF PASS gbx_top_eco: 31 passed; not applicable: antenna, rebuilt,
faults`` in 21 minutes, with the record of ``runs/signoff.csv`` matched in all 17 figures. Its
check lines are in runs/signoff-excerpts.rst. ``make handoff`` in the same clone then gave
``HANDOFF VIEWS PASS`` for ``gbx_port``, ``gbx_top`` and ``gbx_top_eco``, with 10.519, 74.659
and 77.102 pF of wire capacitance in their SPEF, and the ECO top's LEF equal to release 1.0's.
