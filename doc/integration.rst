=============================
Verbena-GBX integration notes
=============================

Verbena-GBX is the receive FlexE gearbox of the chip. It is delivered as one hard macro,
``gbx_top``, of 219.402 x 127.980 um in ASAP7 at 1.0 GHz. The macro holds four copies of the
hardened port partition ``gbx_port`` (112.806 x 29.970 um) on its west edge, sixteen
``fakeram7_256x34`` SRAM macros in six columns, and the top's own logic in the channels
between them. The chip places eight of these macros. The four PCS streams come in on the west
edge, the two 100G streams leave on the east edge, and APB, the core clock and the test pins
are on the south edge. A 30 x 30 um keep-out at the northeast corner is left for the chip.

.. image:: images/gbx_top_floorplan.png
   :width: 600

The picture shows the placed top of release 1.0 (run 022): the partitions on the west edge
behind the port strip, the six SRAM columns and the keep-out. Releases 1.1 to 1.3 change
the top and take its place on the chip, each in a section of its own below. What the
sign-off does not cover is listed under Known limits. Runs are numbered as in the runs table
(runs/README.rst), and every figure below names its run and report. The ports, registers and
protocols are given in the Verbena-GBX interface document, and the design in the Verbena-GBX
specification.

Release 1.0
===========

Release 1.0 is the partition ``gbx_port`` and the top ``gbx_top``. Its RTL was frozen at
commit 68ff1bb, and the release was signed off at commit af06655 (run 022). In that clean
rebuild both levels passed every sign-off check in both modes and at SS, TT and FF, with the
die area of the outline fixed at RTL freeze (219.402 x 127.980 um, 28,079 um2), and every one
of the project's own checks passed. ``make signoff`` and the release run (``signoff run
--release``) both gave SIGNOFF PASS for both levels.

The RTL and testbench of release 1.0 have not changed since, and ``make signoff`` still
rebuilds it first with the same flow: both levels from a clean checkout to GDS and their
views, the top's timing ECO stage, the sign-off of each level, the project's own checks and
the comparison with the release's layouts. The final DEF and netlist of both levels come out
byte for byte as in a clean rebuild of the release's last commit, c7223f5 (``make
release-layouts``, against ``runs/release-1.0.sha256``). The hand-off views now carry
sign-off's own extraction as SPEF in place of the router's (section Hand-off views).

Release 1.1
===========

Release 1.1 adds one register, ``ALARM`` at 0x018, which keeps a lost lock on each port, a
lost alignment and a parity error until software clears them by writing 1, so that software
sees an event between two polls or past a saturated counter (the Verbena-GBX interface,
section APB registers). It was made as a functional ECO of release 1.0's routed top, as a late
change reaches a macro that the chip has already placed. The RTL and testbench changes are the
patches in ``eco/``, which the build applies to a copy of the released sources. For the chip
the change comes to this:

* No pin, pin shape, pin order or outline changes, and the four partitions are release 1.0's
  own, instance and views alike.
* Every release cell stays where it was placed. The change adds 464 cells (six scan flops,
  the new read and error logic and its repair buffers) into free sites of the core channels,
  and removes 215 release cells of the old read and error logic that no longer drive
  anything. Routing changed on 1,600 nets (run 023).
* The six new flops are on ``core_clk`` leaves of the existing tree and in scan chain 17,
  which grows from 744 to 750 flops. Every other chain is unchanged.
* Software sees 0x018 answer without ``apb_pslverr``. Everything else in the register map
  behaves as in release 1.0.

The chip replaces the top's GDS, netlist, Liberty views and SPEF with those of
``build/handoff/gbx_top_eco/``. The cell keeps the name ``gbx_top``. The LEF, written again
from the changed database, is byte for byte release 1.0's, so the chip's floorplan and routing
over the macro stand. The partition's views (``build/handoff/gbx_port/``) are the same files in
both releases.

Release 1.1's top is signed off in its own configuration, ``signoff/gbx_top_eco.toml``,
against the same limits as release 1.0's and with a frozen table against release 1.0's top.
The release is commit fc45370 for its flow, patches and scripts, and later commits add the
change's picture and documents. ``make signoff`` in a clean clone of commit fc45370 took 61
minutes on 8 threads (run 023). It rebuilt release 1.0 with SIGNOFF PASS at both levels and
its layouts byte for byte as released, applied the ECO and gave SIGNOFF PASS for
``gbx_top_eco`` in both modes and at SS, TT and FF. Every one of the project's own checks
passed on both top layouts, the ECO's final netlist was proved equal to the patched RTL, and
the register file's own testbench passed. The release run then gave SIGNOFF PASS for
``gbx_top_eco`` on the same layout, and the figures below name run 023.

``make signoff`` still runs these steps for release 1.1 after release 1.0 (the functional ECO,
its sign-off, the own checks on its layout, its equivalence with the patched RTL and the
register file's testbench). Its final DEF and netlist come out byte for byte as in that clean
rebuild (``make release-layouts RELEASE_DIGESTS=runs/release-1.1.sha256``).

Release 1.2
===========

Release 1.2 clocks each bank of the store's sixteen SRAMs through a clock gate of its own,
open in exactly the cycles in which the bank is accessed, and carries spare cells for later
metal-only changes. Its function and registers are release 1.1's, ``ALARM`` included, cycle
for cycle at the ports. The changes are the patches in ``lp/``, applied after release 1.1's.
Unlike release 1.1 its top was placed and routed again from the floorplan on, with the
released scripts and the level's own hooks (``flow/gbx_top_lp``), so every cell of the top may
stand elsewhere, but the macro itself is interchangeable with release 1.1's:

* The ports, pin shapes, pin order, outline, keep-out and power pins are release 1.0's (the
  frozen check of ``signoff/gbx_top_lp.toml`` against release 1.0's final top), and the LEF
  written from the new database is byte for byte release 1.0's top's.
* The four partitions are release 1.0's own, instance and views alike, and the top reads the
  same partition folder (``build/handoff/gbx_port/``).
* Each gate (``u_core.u_store.u_bankB_gate.u_icg``) drives one ``BUFx12f`` clock buffer
  (``bankB_clock_buffer``) for the bank's two macro clock pins, and both stand in the channel
  between the bank's macros. In ``shift`` every gate is held open by ``test_mode``.
* 55 spare groups of ``INVx2``, ``NAND2x2``, ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``BUFx2`` and
  one ``SDFHx1``, 440 cells with their ``TIELOx1``, lie in the channels, the port strip and the
  gaps between the partitions, so that every register of the top's own logic has a group
  within 22.4 um. Every input is tied low, and the gates are dont_touch. The spare flops are
  on ``core_clk`` leaves and in no scan chain. Their places are in ``build/gbx_top_lp/spares.log``
  (``make gbx_top_lp-spares``). A metal-only change connects them by the router alone.
* Scan: the same 25 chains. Chains 17 to 22 hold 745 flops each (release 1.1: 750 in chain
  17 and 744 in chains 18 to 22), since the chains were stitched again on the new placement.
  The other chains keep their lengths.
* Power on the workload falls from 91.2 to 77.7 mW (run 024), an estimate that rests on the
  SRAMs' typical view: their clock pins take 29.0 mW against 43.0 mW.

The chip replaces the top's GDS, LEF, netlist, Liberty views and SPEF with those of
``build/handoff/gbx_top_lp/`` (``make gbx_top_lp-handoff``). The cell keeps the name
``gbx_top``. Release 1.2 is signed off in its own configuration, ``signoff/gbx_top_lp.toml``,
on the top's limits with one more goal, at most 84 mW on the workload, and its figures name
run 024.

Release 1.2 is commit 07ef13b for its flow, patches and scripts, and later commits add
pictures and documents. ``make signoff`` in a clean clone of commit 07ef13b took 62 minutes on
8 threads. It rebuilt and signed off releases 1.0 and 1.1 as before, with both releases'
layouts byte for byte as recorded, then built ``gbx_top_lp`` again from the floorplan and gave
SIGNOFF PASS for it in both modes and at SS, TT and FF with the power and die goals. Every one
of the project's own checks passed on its layout, its final netlist was proved equal to the
patched RTL, and the bench's bad cases failed as they must. The release run then gave SIGNOFF
PASS for ``gbx_top_lp`` (31 passed) on the same layout, and ``make handoff`` wrote its views
beside releases 1.0's and 1.1's.

``make signoff`` still rebuilds release 1.2 after release 1.1: the top from the floorplan with
its timing ECO, its sign-off, the own checks and the spares on its layout, its equivalence with
the patched RTL, the power table and the bench's bad cases. Its final DEF and netlist come out
byte for byte as in that clean rebuild (``make release-layouts
RELEASE_DIGESTS=runs/release-1.2.sha256``).

Release 1.3
===========

Release 1.3 adds bit 6 of ``ALARM``, skew timeout, so that software can tell a group whose
skew is beyond the 400-cycle window from one that is still locking (interface specification,
section Registers). Every other register, the ports and their cycle timing are release
1.2's. The RTL and testbench changes are the patches in ``eco/skew_alarm/``, applied after
releases 1.1's and 1.2's. The change is metal-only: release 1.2's routed top keeps every cell
with its type and place, and the new logic is built from release 1.2's spare cells by new
wiring alone.

The nets that the change needs were found in release 1.2's final netlist by simulation
signatures, and each was proved by the equivalence checker before use. The cone was mapped
onto the free spares of the aligner's and the register file's channels, and only the changed
nets were routed, every other net being held as it is (``make gbx_top_meco-final``, run 025).
For the chip this means:

* Base layers, ports, pin shapes, pin order and outline are release 1.2's, and so are the
  power layers M8 and M9 with the vias V7 and V8 (the frozen check of
  ``signoff/gbx_top_meco.toml`` against release 1.2's final top). No cell is added, removed,
  resized or moved, and 48 nets are routed again. The masks that change are the signal
  wiring of M1 to M7 and the vias V1 to V6 (the new nets cross columns on M6 and M7).
* The partitions are release 1.0's, and the top reads the same partition folder.
* 19 spare cells are used in eight groups (1, 7, 20, 27, 28, 29, 30, 31): two ``SDFHx1`` as
  the pulse and the sticky bit, two ``BUFx2`` that carry the pulse across the columns, and
  fifteen gates. Their inputs are off their ties, and the unused spares of those groups stay
  tied. 366 spare gates and flops stay free, and every register of the top's own logic still
  has a free cell of each type within 28.6 um (``make gbx_top_meco-spares``).
* Scan: the two new flops join core_clk chains, the pulse flop between
  ``u_core.u_schedule.offer[10]`` and ``offer[2]`` and the sticky bit between
  ``u_core.u_reader.checked_block[67]`` and ``u_regs.write_data[9]``, so two chains grow by
  one flop each. The chain lengths are in run 025. The remaining spare flops are in no chain.
* Power on the workload is 77.7 mW as for release 1.2, an estimate on the SRAMs' typical
  view.

The chip replaces the top's GDS, netlist, Liberty views and SPEF with those of
``build/handoff/gbx_top_meco/`` (``make gbx_top_meco-handoff``). The LEF is release 1.2's
abstract pin for pin, since the outline, pins and blockages do not change; only the order of
the pins in the file differs, because the database was read back from DEF. The cell keeps the name
``gbx_top``. Release 1.3 is signed off in its own configuration, ``signoff/gbx_top_meco.toml``,
on release 1.2's limits and power goal, and its figures name run 025.

Its final netlist is proved equal to the patched RTL, with scan held off, in two proofs
(``make gbx_top_meco-equivalence``, run 026). The first proves the patched RTL against its
synthesis, which follows release 1.2's synthesis choices, and the second proves that netlist
against the final one without hints, so the cone of spares gets no hint. A single proof had
ended undecided in run 025.

Release 1.3's layout was built by commit b462691. Commit fc38776 adds the project's own proof
of its final netlist and changes nothing in the layout, and later commits add documents.
``make signoff`` in a clean clone of commit fc38776 took 111 minutes on 8 threads, beside CI.
It rebuilt releases 1.0, 1.1 and 1.2 as before, with their layouts byte for byte as recorded
(release 1.2's against ``runs/release-1.2.sha256``), then applied the change, whose final DEF
and netlist came out byte for byte as in the earlier build (``runs/release-1.3.sha256``). It
gave SIGNOFF PASS for ``gbx_top_meco`` in both modes and at SS, TT and FF with the power and
die goals and the frozen table's goals (0 cells added, removed, resized or moved, 48 nets
rerouted). Every one of the project's own checks passed on its layout, and the target ended
with no step failed. The release run then gave SIGNOFF PASS for ``gbx_top_meco`` (31 passed,
record 17 of 17) on the same layout, and ``make handoff`` wrote its views beside the other
releases', with HANDOFF VIEWS PASS for all five levels.

For release 1.3 ``make signoff`` finds and proves the nets, maps the cone onto the spares and
routes it, signs off the top and runs the own checks, the new paths and the free spares on its
layout with the checks' bad inputs. It then runs the two proofs and their bad input, and the
bench's bad copies. ``make release-layouts RELEASE_DIGESTS=runs/release-1.3.sha256`` compares
a rebuild with the release's digests.

Release 1.4
===========

Release 1.4 is release 1.3's function, ``ALARM`` bits 0 to 6, the bank clock gates and the spare
groups included, at the chip's faster grade: ``core_clk`` at 0.833 ns (1.2 GHz), with the rx
clocks and ``apb_clk`` as before. It takes release 1.3's place with the same ports, pins, pin
order, outline, keep-out and power pins, and with one partition footprint. The levels are
``gbx_port_fast`` and ``gbx_top_fast``, signed off in ``signoff/gbx_port_fast.toml`` and
``signoff/gbx_top_fast.toml`` on their locked limits, and the changes are the patches in
``fast/``, applied after release 1.3's.

What the chip must give:

* ``core_clk`` between 0.833 ns and 1.0 ns, so that the 480-cycle window stays within the
  store. Its tree has the same targets as before, 100 ps of skew and 600 ps of insertion
  across the top, the SRAMs and the partitions.
* The rx clocks, ``apb_clk``, ``test_clk``, every port budget and the ``shift`` mode are
  unchanged, and so are the resets and scan chains.

What changes at the ports is given in the interface specification, section 1.2 GHz grade. In
short, every block reaches the outputs one core cycle later than in the 1.0 GHz grade's
pipeline, since the write window registers the buffer word before staging it, and each
``outj_valid`` is high in about 65% of core cycles, since the line rate is now 0.651 words
per cycle. The skew window is 480 core cycles, 400 ns as before, so ``ALARM`` bit 6 means the
same in both grades.

The partition is release 1.0's routed partition. Run 027 timed release 1.0's partition and
release 1.3's top at 0.833 ns on sign-off's extraction, and set the partition's share of a
``core_clk`` boundary path to 250 ps, the top's to 433 ps and 150 ps between the levels. The
partition passes alone on that split, and the linked levels pass flat, so the chip keeps one
partition layout for both grades. Its views are release 1.0's, and only its constraints
differ (``constraints/gbx_port_fast.*.sdc``, with 0.583 ns outside every ``core_clk`` port).

The top is built again from the floorplan on, as release 1.2's was, on the grade's
constraints (run 028). Its spare groups, bank clock gates and ``ALARM`` logic are synthesized
afresh, so its spares are not release 1.2's. The frozen check of its configuration keeps the
ports, pins, pin order and outline of release 1.3's top.

Release 1.4's layout was built by commit 5434268, and later commits add documents and the
comparison with its layout digests (``runs/release-1.4.sha256``). ``make signoff`` in a clean
clone of that commit took 158 minutes on 8 threads, with no step failed. It rebuilt releases
1.0 to 1.3 with their layouts byte for byte as recorded, laid out the grade's top beside them,
and gave SIGNOFF PASS for ``gbx_top_fast`` (30 passed) and ``gbx_port_fast`` (27 passed) in
both modes at SS, TT and FF, with the grade's own checks passing. The release runs then gave
SIGNOFF PASS for ``gbx_top_fast`` (31 passed, record 17 of 17) and ``gbx_port_fast`` (28 passed) on
the same layouts, and ``make handoff`` wrote the grade's views with HANDOFF VIEWS PASS.

The views to use are ``build/handoff/gbx_top_fast/`` for the top, with the cell name
``gbx_top``, and ``build/handoff/gbx_port/`` for the partition, whose grade folder
``build/handoff/gbx_port_fast/`` holds the grade's partition constraints and a manifest that
names release 1.0's views (``make handoff``).

Power on the workload is 80.7 mW against release 1.3's 77.7 mW, an estimate on the SRAMs'
typical view; the grade has no power goal. The SRAMs' clock pins take about the same, since
each bank is clocked in fewer of the faster cycles, and the top's clock tree, registers and
logic take 20% to 33% more. The partitions count with their own run at 1.0 GHz, so their
share is low for this grade. The table by group is in run 028. Static IR drop is 1.79% of
the 2.0% at the top.

Release 1.5
===========

Release 1.5 fixes three faults of the port partition, which releases 1.0 to 1.4 carry in
both grades: a slip of one frame (or 31) on one port never dropped the alignment, a status
read after a stop of the port's rx clock could return the word of the read before, and a
frame whose block 1 had a broken sync header but passed its CRC sent the last recognised C
under a valid 100G CRC-16. A single OMF error at frame 31 or frame 0 leaves the multiframe
start and the alignment as they are; only a second transition one frame off the same way
moves a port's frame count. The rules now met are in the specification, sections Frame and
multiframe lock and 100G overhead, and in the interface specification, section Status port.
The fixes are the patches in ``fix/``, applied after every other patch.

The chip takes one of release 1.5's two tops, on the partition of the same release:

==================  ===========  ================  ====================================
Top                 Cell         ``core_clk``      Function
==================  ===========  ================  ====================================
``gbx_top_meco``    ``gbx_top``  1.0 ns            release 1.3's, with the fixes
``gbx_top_fast``    ``gbx_top``  0.833 to 1.0 ns   release 1.4's, with the fixes
==================  ===========  ================  ====================================

Both keep release 1.3's ports, pins, pin order, outline, keep-out and power pins, and what
the chip must give each grade is as in releases 1.3 and 1.4. The partition keeps its
outline and pins and was laid out again, so its GDS, netlist, Liberty views and SPEF all
change, and both tops were laid out again on them from the floorplan on. The 1.0 GHz top
therefore has release 1.3's function but not its layout: its ``ALARM`` bit 6 is synthesized
like the rest, and its spare groups are all free. Every status read now carries a tag inside
the partition, which the register file does not see.

The partition, laid out again for the marked OMF transitions, was signed off as ``gbx_port``
(SIGNOFF PASS, 27 passed) and, at 0.833 ns, as ``gbx_port_fast`` (SIGNOFF PASS, 27 passed),
and both tops were laid out again on it and signed off (run 031): ``gbx_top_fast`` SIGNOFF
PASS (30 passed) and ``gbx_top_meco`` SIGNOFF PASS (29 passed). The tops' own checks pass but for the flat check of port
register skew, which puts the window registers that take the words of ``u_port2`` and
``u_port3`` up to 50.8 ps from them against 50 (``signoff/pending``). No clean rebuild, release run or
hand-off of release 1.5 has been made yet. The views to use are ``build/handoff/gbx_top_meco/``
or ``build/handoff/gbx_top_fast/`` for the top and ``build/handoff/gbx_port/`` for the
partition, whose folder ``build/handoff/gbx_port_fast/`` holds the 1.2 GHz grade's partition
constraints (``make handoff``).

Both tops hold their spare groups on legal sites from placement on, with a free spare of
each type within 19 um of every register of the top's own logic. In both, each write window
entry's clock gate is an ICGx4 with copies of itself on the same enable, each clocking the
entry's registers within 40 um of it (290 copies on the 1.0 GHz top, 319 on the 1.2 GHz top).
The chip's equivalence and timing flows see them as ordinary cells; the equivalence check of
this project merges each copy into its original after checking that both take the same
inputs.

Hand-off views
==============

``make handoff`` gathers the views of each level into ``build/handoff/LEVEL/``: release 1.0's
partition and top, release 1.1's top in ``build/handoff/gbx_top_eco/``, release 1.2's in
``build/handoff/gbx_top_lp/`` and release 1.3's in ``build/handoff/gbx_top_meco/``. ``make gbx_port-handoff``, ``make gbx_top-handoff``, ``make
gbx_top_eco-handoff``, ``make gbx_top_lp-handoff`` or ``make gbx_top_meco-handoff`` does it
for one level. The target rebuilds no layout. Every view is written from the level's final database,
which at release 1.0's top is the one after its timing ECO stage, and at release 1.1's top
the one after the functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - How it is written
   * - layout
     - ``LEVEL.gds``
     - The flow's GDS, merged with the cell layouts and with every pin shape drawn on its
       metal. The top's GDS holds the partition's layout. Its SRAM cell is empty, because the
       kit's SRAM has no layout (see Known limits).
   * - abstract
     - ``LEVEL.lef``
     - Written from the final database. Every layer in use (M1 to M9, Pad and the implant
       layers) is blocked over the whole outline, so the chip routes nothing across the macro.
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One session per corner, with only that corner's cell libraries loaded, timed on that
       corner's SPEF with propagated clocks and no source latency. The constraints are the
       functional ones less ``set_driving_cell`` and the global ``set_timing_derate`` lines.
   * - netlist
     - ``LEVEL.v``
     - The netlist that the flow wrote with the final database.
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off's own extraction of each corner, the parasitics that the level was signed
       off with, copied after a check that sign-off read the same layout.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The two mode files of ``constraints/``, copied.

Each timing view is written with its own corner alone. A view written with several corners
loaded gives the fast view the slow clock-to-output and hides hold misses at the level above.
The driving cell is left out because the model would otherwise carry the port buffer's delay
in every arc, and the chip applies its own drivers. The global derates are left out because
the chip derates the macro's arcs itself. The derate on the SRAMs is a derate on named cells
and stays in the top's model, since the chip cannot see it.

In the top's sessions each partition is timed with the partition's own view of the same
corner, and the SRAMs with their typical view, which is the only one the kit has. The
constraints derate the SRAMs by 10% on each side (0.90 early, 1.10 late) instead of the 5% of
the cells, at every corner.

ASAP7 has one set of extraction rules, so the three SPEF files of a level carry the same
wire parasitics: 74.7 pF of wire capacitance in release 1.0's top at each corner (run 022),
77.1 pF in release 1.1's (run 023) and 10.5 pF in the partition. Release 1.0 was first handed
off with the router's extraction, 7% more capacitance at the top and 13% more in the
partition than sign-off's. The top's SPEF ends at the partitions'
pins. The nets inside the partitions are in the partition's SPEF, which must be read under
each of ``u_port0`` to ``u_port3``, as the project's flat timing check does.

The constraint files are in ps and fF. They source the sign-off helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which puts every port delay on the mean
clock arrival at the port registers. The chip's timer needs that procedure, or the same
reference set another way.

These figures rest on the SRAM's typical view and are estimates:

* the top's setup and hold slack at SS and FF on paths into and out of the SRAMs (the write
  and read stages), including the sign-off figures of run 022
* the SRAM share of the workload power at TT, 78.2 mW of the top's 91.1 mW (sign-off of
  run 022)
* the top's static IR drop, for which each SRAM is counted at 1.5 mW (sign-off of run 022,
  ``signoff/gbx_top.toml``)

Pins
====

All positions are pin centres from the southwest corner of the level, read from
``build/gbx_top/final.def`` and ``build/gbx_port/final.def`` of run 022. The top's pins stand
as in run 019, the partition's as since run 012. Within a bus the bits rise with the position, bit 0 first. The top has 946 signal pins and no pin on
its north edge.

.. list-table:: Top, west edge, M4, 540 pins
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Count
     - Position (y, um)
   * - ``rx_rst_n_0``, ``pcs0_valid``, ``pcs0_data[131:0]``
     - 134
     - 0.876 to 29.628, beside ``u_port0``
   * - ``rx_clk_0``
     - 1
     - 15.276
   * - ``rx_rst_n_1``, ``pcs1_valid``, ``pcs1_data[131:0]``
     - 134
     - 33.276 to 62.028, beside ``u_port1``
   * - ``rx_clk_1``
     - 1
     - 47.676
   * - ``rx_rst_n_2``, ``pcs2_valid``, ``pcs2_data[131:0]``
     - 134
     - 65.676 to 94.428, beside ``u_port2``
   * - ``rx_clk_2``
     - 1
     - 80.076
   * - ``rx_rst_n_3``, ``pcs3_valid``, ``pcs3_data[131:0]``
     - 134
     - 98.076 to 126.828, beside ``u_port3``
   * - ``rx_clk_3``
     - 1
     - 112.476

Each rx clock pin stands at the middle of its partition's height, among its port's data pins.

.. list-table:: Top, east edge, M4, 268 pins
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Count
     - Position (y, um)
   * - ``out0_valid``, ``out0_frame_start``, ``out0_data[131:0]``
     - 134
     - 1.164 to 48.300
   * - ``out1_valid``, ``out1_frame_start``, ``out1_data[131:0]``
     - 134
     - 49.644 to 96.780

The keep-out begins at y = 97.980 um, above the last output pin.

.. list-table:: Top, south edge, M5, 138 pins
   :header-rows: 1
   :widths: 44 10 46

   * - Pins
     - Count
     - Position (x, um)
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35
     - 117.804 to 128.460, under channel W
   * - ``scan_in[24:16]``, ``scan_out[24:16]``
     - 18
     - 138.780 to 145.740, under channel M1
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 166.620 and 170.316, under channel M2
   * - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pready``, ``apb_pslverr``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``
     - 83
     - 182.316 to 218.700, under the short SRAM columns

The partition's pins matter to the chip only when it reads the top flat with the partition's
netlist and SPEF. The partition has 353 signal pins, all on M4, and its supply pins are M5
straps. It stands in the top unrotated, its west edge 4.32 um from the top's west edge.

.. list-table:: Partition, 353 pins on M4
   :header-rows: 1
   :widths: 10 46 10 34

   * - Side
     - Pins
     - Count
     - Position (y, um)
   * - west
     - ``rx_rst_n``, ``pcs_valid``, ``pcs_data[131:0]``
     - 134
     - 0.588 to 29.340
   * - west
     - ``rx_clk``
     - 1
     - 14.988
   * - east
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``port_enable``,
       ``oh_repeat[9:0]``
     - 18
     - 0.588 to 2.844
   * - east
     - ``stat_req``, ``stat_addr[5:0]``, ``stat_ack``, ``stat_rdata[31:0]``
     - 40
     - 2.988 to 8.172
   * - east
     - ``port_locked``, ``eb_valid``, ``eb_ready``, ``eb_data[151:0]``
     - 155
     - 8.316 to 28.860
   * - east
     - ``scan_out[3:0]``
     - 4
     - 29.004 to 29.388
   * - east
     - ``core_clk``
     - 1
     - 15.036

Keep-out
========

The 30 x 30 um square at the northeast corner (x from 189.402 um, y from 97.980 um) holds no
cell, wire, via or power strap on any layer. It is kept for the die's process and temperature
monitor. In the top's GDS of run 019 the only shapes in it are the die boundary (layer 235/0)
and one rectangle on layer 31/0 that covers exactly the keep-out. The rows and the power
straps stop at its edges, and the M9 straps that would cross it end 1 um below it.

Note that the abstract blocks every layer over the whole outline, keep-out included. The
chip must cut the keep-out out of the LEF's obstructions before it places the monitor there.

Power grid
==========

The grid is one supply pair, VDD and VSS. The chip joins it on M9, where the supply pins
are. M8 and M9 carry only the mesh. Signals route on M2 to M7 at the top and on M2 to M5
inside the partitions, as the wire lengths per layer in both sign-off runs show.

.. list-table:: Grid of the top (flow/gbx_top/pdn.tcl) and of the partition (flow/gbx_port/pdn.tcl)
   :header-rows: 1
   :widths: 10 45 45

   * - Layer
     - Top
     - Partition
   * - M1, M2
     - rails on every row, 0.018 um
     - rails on every row, 0.018 um
   * - M5
     - straps 0.12 um wide at 5.4 um, which reach the SRAMs' M4 supply pins
     - straps 0.12 um wide at 2.7 um, the partition's supply pins
   * - M6
     - straps 0.288 um wide at 10.8 um, which join the M5 straps and the partitions' pins
     - none
   * - M7
     - straps 0.544 um wide at 10.8 um
     - none
   * - M8
     - horizontal mesh, 1.6 um wide at 10.8 um
     - none
   * - M9
     - vertical mesh, 1.6 um wide at 10.8 um, the supply pins
     - none

The top's supply pins are 20 M9 straps of VDD and 21 of VSS. The layout also marks as pins
the ends of the M6 and M8 straps at the west and east edges, but the drop was analysed with
the supply held at the M9 pins alone, and the chip should feed those.

The chip allows 3% of static drop on each rail, and the gearbox's levels share it because
their drops add. A partition may lose 1.0% and the top 2.0%, measured from the top's M9 pins.
As budgeted, the chip's own grid has no share left, so it must hold the full supply at the
macro's M9 pins. The top's analysis counts each SRAM at 1.5 mW, 24 mW for the sixteen, which
is the specification's assumption and not a property of the macro.

.. list-table:: Static IR drop, worst point on each rail
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Level
     - Budget
     - VDD
     - VSS
     - Source
   * - partition
     - 1.0%
     - 0.10% (0.69 mV)
     - 0.09% (0.63 mV)
     - sign-off of the partition, run 022
   * - top
     - 2.0%
     - 1.50% (10.5 mV)
     - 1.41% (9.9 mV)
     - sign-off of run 022

The drops are given as the sign-off reports them, at its analysis supply of 0.70 V. The worst
VDD point of the top is at the SRAM ``u_core.u_store.u_bank6_lo``. Added, the two levels lose
at most 1.60% of the 3%, which leaves the chip's grid about 1.4% as the design stands.

Clocks
======

Every clock root has a clock mux at the top beside its pin, which selects ``test_clk`` when
``test_mode`` is 1. In ``func`` the test clock must be held at 0 and ``test_mode`` and
``scan_en`` at 0. ``core_clk`` reaches the top's flops, the sixteen SRAMs and the core side
of every partition through one tree. Each ``rx_clk_N`` has its own tree into partition N, and
``apb_clk`` clocks the APB bridge alone.

The table gives each tree across the whole macro, with the partitions linked in and
sign-off's extraction, in ``func``. Insertion is the latest arrival at any sink with the late
derate. Skew is taken between the midpoints of early and late arrival, so that the derate does
not count as skew. The SRAM clock pins are sinks of ``core_clk``.

.. list-table:: Top clock trees, own checks on run 022 (build/checks/clock_report.SS.log and .FF.log)
   :header-rows: 1
   :widths: 14 10 14 14 14 14 20

   * - Pin
     - Sinks
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
     - Skew FF (ps)
     - Limit, skew and insertion (ps)
   * - ``core_clk``
     - 7,005
     - 383.5
     - 225.7
     - 48.5
     - 31.4
     - 100, 600
   * - ``rx_clk_0``
     - 3,524
     - 273.2
     - 156.7
     - 16.3
     - 16.2
     - 80, 350
   * - ``rx_clk_1``
     - 3,524
     - 268.8
     - 154.6
     - 16.3
     - 16.2
     - 80, 350
   * - ``rx_clk_2``
     - 3,524
     - 266.1
     - 153.3
     - 16.3
     - 16.2
     - 80, 350
   * - ``rx_clk_3``
     - 3,524
     - 274.1
     - 157.1
     - 16.3
     - 16.2
     - 80, 350
   * - ``apb_clk``
     - 91
     - 346.0
     - 192.1
     - 3.8
     - 3.1
     - none

The port budgets below count from the mean clock arrival at the port registers, not from the
latest sink. The top's sign-off gives these means for its own clocks at all three corners.
The rx clocks' port registers are inside the partitions, whose figures follow. The top's
timing views give each functional clock pin's insertion as minimum and maximum clock-tree
arcs, and those are the figures the chip's tree should be built against.

.. list-table:: Mean clock arrival at the top's port registers, sign-off of run 022
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Mode
   * - ``core_clk``
     - 326.8
     - 239.8
     - 191.2
     - func
   * - ``apb_clk``
     - 323.1
     - 231.1
     - 178.9
     - func
   * - ``test_clk``
     - 326.1
     - 238.5
     - 189.6
     - shift

Inside a partition the two trees are balanced against each other, and the top balances its
``core_clk`` tree against the partitions' insertion, which their views state as clock-tree
arcs. The partition's sign-off gives 16.3 ps of clock skew at its own level.

.. list-table:: Mean clock arrival at the partition's port registers, sign-off of the partition (run 022)
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Mode
   * - ``rx_clk``
     - 176.8
     - 130.0
     - 104.0
     - func
   * - ``core_clk``
     - 162.2
     - 115.8
     - 89.7
     - func

Boundary budgets
================

Port budgets count from the mean clock arrival at the port registers, because the chip
balances each clock across the PCS, the gearbox and the demux. The chip's tree should
therefore reach the gearbox's port registers, through the insertion given above, at the same
time as the registers of the PCS or the demux on the other side. In sign-off every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table:: Top budgets (signoff/gbx_top.toml and the specification, section Budgets)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``pcsN_data``, ``pcsN_valid``
     - func
     - 0 to 1.15 of ``rx_clk_N``
     -
   * - ``outj_data``, ``outj_valid``, ``outj_frame_start``
     - func
     -
     - 0 to 0.4 of ``core_clk``
   * - ``apb_p*``
     - func
     - 0 to 5.0 of ``apb_clk``
     - 0 to 5.0 of ``apb_clk``
   * - every other port
     - both
     - 0 to 40% of the period
     - 0 to 40% of the period

A PCS input leaves 1.41 ns of the rx period for the port strip, the wire and the partition's
input register, and an output leaves 0.6 ns for the output register, the wire and the port
buffer. The three resets assert asynchronously and reach only reset synchronizers. They are
bounded to 0.8 ns from the pin without clock latency and have no hold check. In ``shift``
every port, the scan ports included, gets 4 ns of the 10 ns test period each way.

A ``core_clk`` path between a partition and the top is timed at both levels. The partition
gets 0.35 ns and the top 0.5 ns, each counted from the mean clock arrival at its own
registers. The remaining 0.15 ns is held back for the skew between the
partition's port registers and the top flops they talk to, the clock derate between the two
trees and the setup uncertainty.

.. list-table:: Partition budgets (signoff/gbx_port.toml, [[timing.port]])
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``pcs_data``, ``pcs_valid``
     - func
     - 0 to 1.3 of ``rx_clk``
     -
   * - ``eb_ready``, ``stat_req``, ``stat_addr``, ``port_enable``, ``oh_repeat``
     - func
     - 0 to 0.65 of ``core_clk``
     -
   * - ``eb_data``, ``eb_valid``, ``port_locked``, ``stat_ack``, ``stat_rdata``
     - func
     -
     - 0 to 0.65 of ``core_clk``
   * - every other port
     - both
     - 0 to 40% of the period
     - 0 to 40% of the period

The partition's 1.3 ns on the PCS inputs is the top's 1.15 ns plus 150 ps for the strip
buffer and the wire across the port strip in front of the partition.

Test clock at the partition's two clock pins
--------------------------------------------

In ``shift`` the test clock reaches a partition's ``core_clk`` pin through the core tree and
its ``rx_clk`` pin through the rx clock mux in the port strip. The partition is closed for a
gap of up to 40 ps either way between the two arrivals: its shift constraints name the two
branches ``test_clk`` and ``test_clk_rx`` and add the 40 ps to the uncertainty of every path
between them. At the top the rx mux takes its test input from the core tree, one buffer
below the core clock mux, so the gap is the wire to the strip and the mux against the tree
buffers below that point. A chip that reuses the partition elsewhere must hold the same
budget. On the final layout the gaps on sign-off's extraction are given under Known limits.

Port registers across the hierarchy
-----------------------------------

The 0.15 ns held back on the ``core_clk`` boundary allows 50 ps between a partition's port
registers and the top flops they talk to. The top's tree step checks each partition's core
pin against the middle of those flops with the insertion that the partition's views give,
and the project's flat timing check measures the skew on the final layouts.

Resets
======

The resets are ``rx_rst_n_N``, ``core_rst_n`` and ``apb_rst_n``, active low. Each is asserted
asynchronously and released through a four-stage reset synchronizer and two plain flops in
every domain that uses it. A domain's logic is reset on the third edge of its clock after its
pin falls and runs again from the seventh edge after the pin rises. The holds of the elastic
buffers act at once, without a clock. In ``test_mode`` the synchronizers pass the reset pins
straight through.

``core_rst_n`` must stay low for at least 30 ns (three ``apb_clk`` periods). A shorter pulse
can let the register file see a request again after the reset and repeat a write.

``apb_rst_n`` must stay low for at least one ``apb_clk`` period (10 ns). A shorter pulse can
let the first transfer after it take the answer of the transfer that the reset cut.

.. list-table:: One reset alone (the specification, section Reset of one domain, and the interface document, sections Resets and Requests that meet)
   :header-rows: 1
   :widths: 13 45 42

   * - Reset
     - What it does
     - First transfer accepted after it
   * - ``rx_rst_n_N``
     - Port N loses lock and clears its counters and extracted overhead, drops PCS words
       and answers no status request. The core side of its buffer is held empty and
       ``port_locked`` falls, so the aligner drops alignment and both outputs go idle within
       10 ns of the fall of ``rx_rst_n_N``. The other ports, the core and APB keep running.
     - PCS words count again from the seventh ``rx_clk_N`` edge after the rise, but data
       reach the store only after the port has regained frame and multiframe lock and all
       four ports have realigned. A status read that starts in the first cycle after the rise
       is served and returns the reset values, except 0x00 bit 2, which may already show the
       enable.
   * - ``core_rst_n``
     - The aligner, store pointers, register file and outputs reset, and the outputs are
       idle. ``CTRL`` clears every ``port_enable``, so every port drops lock without counting
       an error, and ``OH_REPEAT`` returns to 1023. Every elastic buffer stops writing and
       empties. APB transfers end with ``apb_pslverr`` and no effect.
     - An APB transfer whose setup phase starts in the first or second ``apb_clk`` cycle
       after the rise either ends with ``apb_pslverr`` and no effect or is served in full.
       From the third cycle on every transfer is served. Software must write the registers
       again and enable the ports, and data come out once all four are locked and aligned.
   * - ``apb_rst_n``
     - The bridge resets and holds ``apb_pready`` low. An access that had already reached
       the register file takes effect at most once and its answer is dropped. The core and
       the ports keep running.
     - A transfer in the first cycle after the rise is held with ``apb_pready`` low until
       the bridge runs, from the seventh ``apb_clk`` edge, and has seen the register file's
       acknowledge low. It is then served. Nothing needs to be rewritten.

Scan
====

In ``shift`` the tester holds ``test_mode`` and ``scan_en`` at 1 and drives ``test_clk`` at
100 MHz, which the clock muxes put on every clock root. Every reset pin must be held high
while the chains shift, because test mode passes the resets straight to the synchronizers'
clears and a pulse would clear the chains. Only shift is a constrained mode. Capture with
``test_clk`` and ``scan_en`` low has no constraints and was not signed off.

There are 25 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain
crosses from one clock tree to another. Every stage is a scan flop whose inverting output
feeds the next, so a chain of odd length delivers its pattern inverted. The flow stitches the
flops of one clock along a serpentine through their placement and cuts it into that clock's
chains in order, so a chain mostly starts where the one before it ended. At the top the flops
behind one clock gate stay together, which spreads some chains over a wider area.

.. list-table:: Scan chains (build/checks/sim/scan_chains.log, flop positions from the final layouts of runs 012 and 019)
   :header-rows: 1
   :widths: 12 16 12 14 46

   * - Chains
     - Functional clock
     - Length
     - Output
     - Where the flops lie
   * - 4p
     - ``rx_clk_p``
     - 1,172
     - as shifted in
     - partition p, its west third
   * - 4p + 1
     - ``rx_clk_p``
     - 1,172
     - as shifted in
     - partition p, its middle third
   * - 4p + 2
     - ``rx_clk_p``
     - 1,172
     - as shifted in
     - partition p, its east third
   * - 4p + 3
     - ``core_clk``
     - 250
     - as shifted in
     - partition p, its east end (core side)
   * - 16
     - ``core_clk``
     - 744
     - as shifted in
     - the port strip and channels W and M1, mostly in the south
   * - 17
     - ``core_clk``
     - 744, 750 in release 1.1
     - as shifted in
     - channel M2, and the six ``ALARM`` flops in release 1.1
   * - 18
     - ``core_clk``
     - 744
     - as shifted in
     - channel M3
   * - 19
     - ``core_clk``
     - 744
     - as shifted in
     - channel M3 and channel E
   * - 20
     - ``core_clk``
     - 744
     - as shifted in
     - mostly channel E
   * - 21, 22
     - ``core_clk``
     - 744 each
     - as shifted in
     - channels W and M1, middle height
   * - 23
     - ``core_clk``
     - 745
     - inverted
     - channels W and M1, north
   * - 24
     - ``apb_clk``
     - 87
     - inverted
     - along the south edge, east of channel M1

In this table ``p`` is 0 to 3, so chains 0 to 15 are the partitions' and chains 16 to 24 the
top's own. The chains hold 21,104 scan flops, every scan flop of the design. The own check
``make -f tools/checks.mk scan-shift`` shifted a pattern through every chain of the final
netlists of run 022 and read it back unchanged after the chain's length, with the inversion
of chains 23 and 24 (build/checks/sim/scan_shift.log, SCAN SHIFT PASS). The chain lengths
and inversions are those of the table in run 022 as well. On release 1.1's netlist the same
check traced 21,110 scan flops and passed through every chain (run 023).

Known limits
============

DRC of the top covers a sample of its windows. Sign-off runs its deck at the top on a random
sample of windows, 58 of the die's 286 in run 022, and another seed draws others. The other
228 windows have not been checked by sign-off. Router violations and shorts were 0 over the
whole top, and LVS passed.

The SRAMs are black boxes. The kit's ``fakeram7_256x34`` has a LEF and a Liberty view but no
layout, so its cell in the top's GDS is empty and DRC took it as its LEF pins. The chip must
merge the SRAM's own layout in its place.

Markers of rules that the kit's stock blocks also break are not judged by sign-off (52,423
markers in 16 rules at the top in run 022, and 22,375 in 12 rules in the partition).

SRAM timing comes from one typical view, derated by 10% on each side at every corner. The
slack on the SRAM paths, the SRAM share of the power and the IR drop are estimates until the
SRAM has views at each corner. The workload power of run 022 puts 78.2 mW in the sixteen
SRAMs from that view, while the IR drop counts 1.5 mW for each of them, so the drop holds only
for the specification's assumption.

The abstract blocks the keep-out on every layer, as described in the section Keep-out.

In ``shift`` the rx pin of each partition arrives 20.0 to 36.7 ps after its core pin at SS
and 19.3 to 29.8 ps after it at FF on sign-off's extraction of release 1.0 (run 022), and
19.9 to 36.6 ps and 19.2 to 29.7 ps on release 1.1's (run 023), inside the partition's budget
of 40 ps. The own check ``make -f tools/checks.mk test-clock-gap`` fails over that budget at
either corner, on either top layout. The gap rests on the wire from the core tree to the
rx mux in the port strip; a chip that moves the partition or rebuilds its clock feed must
measure it again. The project's flat timing check, which links the top and the four
partitions with their extracted wires, meets shift hold at SS with 39.3 ps and at FF with
8.2 ps. The chip team should repeat the flat timing with its own clock tree.

In ``shift`` the top's outputs are held to the test clock's arrival at the register nearest
the mean. Timed alone, the top takes one of its own registers; linked with the partitions,
one of theirs, which arrives about 24 ps later at FF. The ECO stage holds the outputs 30 ps
longer than the constraints ask for that reason, and flat timing meets them with 8.2 ps at
FF. A chip that times the macro with its views sees the top's reference.

A partition's view checks its reset pins against its own clock pin. Under the resets' 800 ps
bound, which leaves clock latency out, that counts the partition's own clock latency at the
top but not flat, so timed with the views a top can meet the bound on a path that misses it
flat, and the top's repair never sees the partition's share. Release 1.4's worst flat setup
path was this one, at +7.0 ps. In release 1.5 the top's timing ECO gives every buffer
between ``core_rst_n`` and a partition's reset pin at least a BUFx12f, and flat timing puts
the core reset into ``u_port3``'s reset pipeline at +101.8 ps at SS in the 1.0 GHz top and
+83.0 ps in the 1.2 GHz top (run 030). The partition takes up to 185 ps from its reset pins to its reset flops at SS, so
a chip that times the macro with the views should bound the resets to 600 ps at the
partitions' reset pins, or time them flat.

In release 1.4 the take count of the write windows at the full take rate (at least 95% of the
cycles in which they may take) is made by a probe bound into the windows beside sign-off's
testbench, since sign-off refuses a testbench that reaches into the design
(``make fast-take-probe``). The earlier releases' windows take in 94.3% of those cycles.

In release 1.4 the partitions count in the top's power with their own run at 1.0 GHz, so the
partitions' share of the 80.7 mW is low for the grade.

