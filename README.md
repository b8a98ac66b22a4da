# Verbena-GBX

Verbena-GBX is the receive FlexE gearbox of a packet-optical chip. It takes four 50G FlexE
instances from four 50GBASE-R PCS receivers, each on its own recovered clock, finds and
checks their overhead, aligns them on their multiframe start, keeps their data blocks in a
store of sixteen SRAM macros and reads them out in lockstep as two 100G instances with a
rebuilt overhead. It is built in ASAP7 at 1.0 GHz as a top level with four copies of one
hardened port partition.

![Floorplan of the top level](doc/images/gbx_top_floorplan.png)

The picture shows the placed top of the release: the four partitions (red) on the west edge
behind the 4.3 um port strip, the six SRAM columns C0 to C5 (green) with channel W between
the partitions and C0, channels M1 to M3 between facing columns and channel E at the east
edge, and the keep-out (purple) in the northeast corner, which no layer crosses. The routed
layouts are in [doc/images/gbx_top.png](doc/images/gbx_top.png) and
[doc/images/gbx_port.png](doc/images/gbx_port.png). The pictures are made by `make
gbx_top-floorplan-image gbx_top-doc-image gbx_port-doc-image`.

**Release 1.3, signed off.** Release 1.3 (`gbx_top_meco`) adds bit 6 of `ALARM`, skew
timeout, so that software can tell a group whose skew is beyond the 400-cycle window from one
that is still locking. It is a metal-only change of release 1.2's routed top: every cell keeps
its type and place, the base layers, ports, pins, outline and the power layers M8, M9, V7 and
V8 are release 1.2's, and 19 of release 1.2's spare cells are wired into the new logic, with
48 nets routed again. The nets that the change needs are found in release 1.2's final netlist
by simulation signatures and each is proved by the equivalence checker before use, the cone is
mapped onto the free spares of the aligner's and the register file's channels, and only the
changed nets are routed, every other net being held as it is (`make gbx_top_meco-final`,
[run 025](runs/025-skew-alarm-metal-eco.rst)). The RTL and testbench changes are the patches in
`eco/skew_alarm/`, applied after releases 1.1's and 1.2's, and the level has its own sign-off
configuration, `signoff/gbx_top_meco.toml`, with a frozen table against release 1.2's top.
Release 1.3's layout was built by commit b462691; commit fc38776 adds the project's own
proof of its final netlist and changes nothing in the layout, and later commits add
documents. `make signoff` in a clean clone of commit fc38776 (111 minutes on 8 threads,
beside CI) rebuilt releases 1.0, 1.1 and 1.2 as before, with their layouts byte for byte as
recorded (release 1.2's against [runs/release-1.2.sha256](runs/release-1.2.sha256)), then
applied the change, whose final DEF and netlist came out byte for byte as in the earlier
build ([runs/release-1.3.sha256](runs/release-1.3.sha256)), and gave SIGNOFF PASS for
`gbx_top_meco` in both modes and at SS, TT and FF with the power and die goals and the
frozen table's goals (0 cells added, removed, resized or moved, 48 nets rerouted). Every one
of the project's own checks passed on its layout, and the target ended with no step failed.
The final netlist is proved equal to the patched RTL by the equivalence checker in two
proofs, the RTL against its synthesis, which follows release 1.2's synthesis choices, and that
netlist against the final one without hints, so the cone of spares gets no hint
([run 026](runs/026-meco-equivalence-two-proofs.rst)); a single proof had ended undecided in
run 025. `signoff run --release` then gave SIGNOFF PASS for `gbx_top_meco` (31 passed, record 17 of
17) on the same layout, and `make handoff` wrote its views beside the other releases', on
the same partition folder (HANDOFF VIEWS PASS for all five levels). The chip's side of the change is in the integration notes, section Release 1.3.

**Release 1.2, signed off, still built.** Release 1.2 (`gbx_top_lp`) clocks each bank of the SRAM store
through a clock gate of its own, open in exactly the cycles in which the bank is accessed,
and carries 55 groups of spare cells for later metal-only changes. Its function and registers
are release 1.1's, `ALARM` included, and it takes release 1.1's place unchanged: the same
ports, pins, pin order, outline, keep-out and power pins and the same partition and views.
The top was built again from the floorplan on with the released scripts and its level's own
hooks (`flow/gbx_top_lp`). The changes are the patches in `lp/`, applied after release 1.1's,
and the top has its own sign-off configuration, `signoff/gbx_top_lp.toml`, on the top's
limits with a workload power goal of at most 84 mW. Power falls from 91.2 to 77.7 mW, an
estimate on the SRAMs' typical view, since the macro clock pins take 29.0 mW in place of
43.0 mW. Release 1.2 is commit 07ef13b for its flow, patches and scripts; later commits add
pictures and documents. `make signoff` in a clean clone of commit 07ef13b (62 minutes on 8
threads) rebuilt and signed off releases 1.0 and 1.1 as before, with both releases' layouts
byte for byte as recorded, then built `gbx_top_lp` again from the floorplan and gave SIGNOFF
PASS for it in both modes and at SS, TT and FF with the power and die goals, every one of
the project's own checks passing on its layout, its final netlist proved equal to the patched
RTL and the bench's bad cases failing as they must. `signoff run --release` then gave SIGNOFF PASS for `gbx_top_lp` (31
passed) on the same layout, and `make handoff` wrote its views beside releases 1.0's and
1.1's, its LEF byte for byte release 1.0's top's. The record is [run 024](runs/024-bank-clock-gates.rst), and the
chip's side of the change is in the integration notes, section Release 1.2. `make signoff`
still rebuilds release 1.2 after release 1.1, and its final DEF and netlist come out byte for
byte as in that clean rebuild (`make release-layouts RELEASE_DIGESTS=runs/release-1.2.sha256`).

**Release 1.1, signed off, still built.** Release 1.1 adds the sticky register `ALARM` (0x018: lock
lost on each port, alignment lost, parity error, cleared by writing 1) so that software sees
an event between two polls or past a saturated counter. It is delivered as a functional ECO
on release 1.0's routed top, as a late change reaches a macro that the chip has already
placed: the partitions, the top's pins and outline and every other cell stay as released, 464
cells are added and 215 removed, and 1,600 nets are routed again. The RTL and testbench
changes are the patches in `eco/`, which make applies to a copy of the released sources, and
the ECO top has its own sign-off configuration, `signoff/gbx_top_eco.toml`, on the same limits
with a frozen table against release 1.0. Release 1.1 is commit fc45370 for its flow, patches and
scripts; later commits add the change's picture and documents. `make signoff` in a clean
clone of commit fc45370 (61 minutes on 8 threads) rebuilt release 1.0 with both levels'
SIGNOFF PASS and its layouts byte for byte as released, applied the ECO and gave SIGNOFF PASS
for `gbx_top_eco` in both modes and at SS, TT and FF, with every one of the project's own
checks passing on both top layouts, the ECO's final netlist proved equal to the patched RTL,
and the register file's own testbench passing. `signoff run --release` gave SIGNOFF PASS for
`gbx_top_eco` on the same layout. `make signoff` still rebuilds release 1.1 after release 1.0, and its final
DEF and netlist come out byte for byte as in that clean rebuild (`make release-layouts
RELEASE_DIGESTS=runs/release-1.1.sha256`, against
[runs/release-1.1.sha256](runs/release-1.1.sha256)). The record is
[run 023](runs/023-alarm-functional-eco.rst), and the chip's side of the change is in the
integration notes, section Release 1.1.

**Release 1.0, still built.** Release 1.0's RTL and testbench are unchanged, and `make
signoff` still rebuilds it first with the same flow: its final DEF and netlist of both levels come out byte for
byte as in a clean rebuild of its last commit, c7223f5 (`make release-layouts`, against
[runs/release-1.0.sha256](runs/release-1.0.sha256)). Release 1.0 was signed off at commit
af06655, with SIGNOFF PASS for both levels in `make signoff` and `signoff run --release`
([run 022](runs/022-frozen-outline-and-sign-off.rst)). The RTL of release 1.0 is frozen at
commit 68ff1bb. Its hand-off views now carry sign-off's own extraction as SPEF, in place
of the router's (integration notes, section Hand-off views). `signoff/pending` is empty. What the sign-off does not cover (the sample of
DRC windows at the top, the SRAMs' typical-only view) is listed in the integration notes under
Known limits.

## Targets and results

Figures of release 1.0 come from the whole sign-off runs of its clean rebuild at commit
af06655 (run 022), those of release 1.1 from the clean rebuild named above (run 023),
those of release 1.2 from run 024 and those of release 1.3 from run 025,
recorded in `runs/signoff.csv`, with the project's own checks (`make -f tools/checks.mk
checks`, with `CHECK_TOP=gbx_top_eco`, `gbx_top_lp` or `gbx_top_meco` for releases 1.1 to 1.3) in the same runs, on the same layouts
and sign-off's extraction. The partition is the same in both releases. Other figures name
their source.

| Target | Limit | Partition | Top 1.0 | Top 1.1 | Top 1.2 | Top 1.3 | Source |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | sign-off |
| Release run, `signoff run --release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.140 ns | +0.091 ns | +0.059 ns | +0.129 ns | +0.079 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.013 ns | +0.010 ns | +0.010 ns | +0.010 ns | +0.010 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles | | 3125 | 3125 | 3125 | 3125 | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost | as 1.0 | as 1.0 | as 1.0 | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 16 ps, 177 ps | 49 ps, 327 ps | 48 ps, 327 ps | 60 ps, 355 ps | 61 ps, 355 ps | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 48.5 ps, 383.5 ps (SS) | 48.0 ps, 383.8 ps (SS) | 52.2 ps, 409.3 ps (SS) | 52.0 ps, 409.3 ps (SS) | own check |
| rx clock trees across the hierarchy | 80 ps skew, 350 ps insertion | | 16.3 ps, 266 to 274 ps (SS) | as 1.0 | 16.3 ps, 250 to 258 ps (SS) | 16.3 ps, 250 to 258 ps (SS) | own check |
| Port registers to top flops (review R6) | 50 ps | | 24.9 to 31.2 ps (SS), 15.9 to 16.9 ps (FF) | 24.9 to 31.2 ps (SS), 16.0 to 16.9 ps (FF) | 19.3 to 24.3 ps (SS), 18.6 to 20.1 ps (FF) | 19.4 to 24.8 ps (SS), 18.6 to 20.5 ps (FF) | own check |
| Flat timing, func and shift, SS and FF | met | | met, worst hold +8.2 ps (shift, FF) | met, worst hold +8.3 ps (shift, FF) | met, worst hold +10.1 ps (FF) | met, worst hold +10.1 ps (FF), setup +54.2 ps (func, SS) | own check |
| Test clock gap between a partition's clock pins (shift) | 40 ps | | up to +36.7 ps (SS), +29.7 ps (FF) | up to +36.6 ps (SS), +29.7 ps (FF) | -18.5 to -7.5 ps (SS), -2.2 to +8.1 ps (FF) | -18.5 to -7.5 ps (SS), -2.2 to +8.1 ps (FF) | own check |
| Gray pointer buses | 0.8 ns, 150 ps spread | | 339 ps, 138.9 ps (SS) | 339 ps, 139.0 ps (SS) | 339 ps, 140.5 ps (SS) | 339 ps, 140.5 ps (SS) | own check, [report](doc/gray_pointers.rst) |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% | 1.50% | 1.50% | 1.20% | 1.20% | sign-off |
| Power, workload | | 2.16 mW | 91.1 mW (78.2 mW in SRAMs, estimate) | 91.2 mW | 77.7 mW (goal 84; SRAM clock pins 29.0 mW, estimate) | 77.7 mW (goal 84, estimate) | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.2% | 2.0% | 2.0% | 3.0% | 3.0% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass, pass | pass, pass | pass, pass (with the gates and macro clock pins) | pass (21,112 flops, the two new ones in chains 16 and 18), pass (with an ALARM read) | own check |
| Die | 3,384 um2 and 28,084 um2 (outline at RTL freeze) | 112.8 x 30.0 um, 3,381 um2 | 219.4 x 128.0 um, 28,079 um2 | the same outline | the same outline | the same outline | sign-off |
| Change against the release before (frozen check) | the goals of each release's configuration | | | 464 cells added, 215 removed, 0 resized or moved, 1,600 nets rerouted | ports, pins, pin order and outline kept | against release 1.2: 0 cells added, removed, resized or moved, 48 nets rerouted (goal at most 50), base layers, ports, pins, pin order, outline, M8, M9, V7 and V8 kept | sign-off |
| Utilization at the floorplan | 58% and 53% | 58% | 53.0% | | 53.3% | | floorplan check |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 | 22,663 | 23,236 (the patched top synthesized whole; only its changed cones enter the layout) | 23,256 | 23,245 (sign-off's reference and the first proof's golden only, built like release 1.2's; the layout is release 1.2's with 19 spares wired) | sign-off |
| Coverage, lines and branches | 90% each | 100%, 99.4% (own bench) | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 20 (own bench) | 29, 18 | 30, 18 | 30, 18 | 30, 18 | sign-off |

The locked `cells` setting is the size check's ceiling (1.5 times it), set at twice the
requirements' estimates; the synthesized sizes are compared with the requirements' 19,000
and 17,000 in the specification. Mutant survivors and the arguments for them are in the
specification's verification plan. Figures on SRAM paths, SRAM power and IR drop rest on
the SRAM's typical-only view and are estimates.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the testbenches of both levels with their coverage and mutants, release 1.1's
patched copy with its lock, design and testbench checks and the register file's own
testbench, release 1.2's patched copy with its lock, design and testbench checks and the bad
cases of its bank clock check, the bad-input cases of the release comparison, the frozen
exceptions and the power table, the
partition's flow through placement with its floorplan check and its equivalence check, and
the early sign-off of the constraints at both levels, and ends with a line `N passed, N
failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | release 1.0: every level from a clean checkout to GDS and its views, the top's timing ECO stage, the sign-off of each level, the project's own checks and the comparison with the release's layouts; then release 1.1: the functional ECO, its sign-off, the own checks on its layout, its equivalence with the patched RTL, the register file's testbench and the comparison with release 1.1's layouts; then release 1.2: the top built again from the floorplan, its timing ECO, its sign-off, the own checks and the spares on its layout, its equivalence with the patched RTL, the power table and the bench's bad cases, and the comparison with release 1.2's layouts; then release 1.3: the nets found and proved, the spare mapping and routing, its sign-off, the own checks, new paths and free spares on its layout, the checks' bad inputs, its equivalence with the patched RTL (two proofs through the patched RTL's synthesis) and that proof's bad input, and the bench's bad copies |
| `make gbx_top_meco-final`, `make gbx_top_meco-signoff` | release 1.3: release 1.2's final top with ALARM bit 6 wired from its spare cells (nets found by function and proved, the cone mapped onto free spares, only the changed nets routed), and the whole of its sign-off as in `make signoff`; `make gbx_top_meco-equivalence` its final netlist's two proofs and `make gbx_top_meco-equivalence-case` their bad input |
| `make meco-src`, `make meco-bench`, `make meco-bench-cases`, `make meco-checks-cases` | the patched copy of release 1.3 in `build/gbx_top_meco/src`, a short bench run and the register file testbench on it, the bench's bad copies, and the bad inputs of the scan trace, free spare reach and four-state checks |
| `make gbx_top_lp-final`, `make gbx_top_lp-signoff` | release 1.2's top to GDS (needs the partition's views), and the whole of its sign-off as in `make signoff` |
| `make lp-src`, `make lp-bench-cases` | the patched copy of release 1.2 in `build/gbx_top_lp/src`, and the bench's bank clock check on the copies whose gates are held open or miss a cycle |
| `make power-groups POWER_LEVEL=LEVEL` | the workload power of a top's sign-off run by group |
| `make gbx_top_eco-final` | release 1.1's functional ECO on release 1.0's final top (needs release 1.0's layouts and their sign-off) |
| `make eco-src`, `make alarm-bench` | the patched copy of the sources in `build/gbx_top_eco/src`, and the register file's testbench on it |
| `make release-layouts` | release 1.0's final DEF and netlists against the release's digests (`RELEASE_DIGESTS=runs/release-1.1.sha256`, `runs/release-1.2.sha256` or `runs/release-1.3.sha256` for the later releases) |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and sign-off's SPEF at SS, TT and FF, netlist, SDC) of the partition and the four tops in `build/handoff/`, from the final layouts |
| `make gray-report-doc` | the Gray pointer report of the routed layouts, written to [doc/gray_pointers.rst](doc/gray_pointers.rst) |
| `make model` | the two protocol models (needs the Debian package rumur; not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve top testbench runs in the four-state simulator |
| `make -f tools/checks.mk checks` | flat timing, clock trees, Gray pointer buses, test clock gap, SLVT share, scan shift and reset checks, on release 1.0's top or with `CHECK_TOP=gbx_top_eco`, `gbx_top_lp` or `gbx_top_meco` on release 1.1's, 1.2's or 1.3's (`bank-enable-slack` adds the bank enables and gates, `new-paths` release 1.3's new paths) |

The sustained test of the deliverables is the bench's three skew runs (`skew_fast`,
`skew_slow`, `skew_split`), which absorb 300 ns of port skew at ±100 ppm without a lost block
in under 48,000 core cycles; the specification's verification plan gives their parameters
and results.

The project needs the installed `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS at every level counts as signed off. It also needs OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, KLayout and the house tools for
synthesis, layout, simulation and equivalence, whose versions and roles are listed in
[tools/README.rst](tools/README.rst). Build products go to `build/`, which is best made a link
to a roomy disk. Integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | release 1.1's patches to the RTL and testbench |
| `lp/` | release 1.2's patches to the RTL and testbench, applied after release 1.1's |
| `eco/skew_alarm/` | release 1.3's patches to the RTL and testbench, applied after release 1.2's |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair, ECO and hand-off scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes, Gray pointer report |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
