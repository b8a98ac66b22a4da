# Verbena-GBX

Verbena-GBX is the receive FlexE gearbox of a packet-optical chip. It takes four 50G FlexE
instances from four 50GBASE-R PCS receivers, each on its own recovered clock, finds and
checks their overhead, aligns them on their multiframe start, keeps their data blocks in a
store of sixteen SRAM macros and reads them out in lockstep as two 100G instances with a
rebuilt overhead. It is built in ASAP7 at 1.0 GHz as a top level with four copies of one
hardened port partition, and release 1.4 adds a 1.2 GHz speed grade.

<img src="doc/images/gbx_top_floorplan.png" alt="Floorplan of the top level" width="480">

The placed top has the four partitions (red) on the west edge behind the 4.3 um port strip,
the six SRAM columns C0 to C5 (green) with the channels W, M1 to M3 and E between them, and
the keep-out (purple) in the northeast corner, which no layer crosses. The routed layouts are
in [gbx_top.png](doc/images/gbx_top.png) and [gbx_port.png](doc/images/gbx_port.png).

## Releases

| Release | Level | What changed | Commit | Verdict | Record |
|---|---|---|---|---|---|
| 1.0 | `gbx_port`, `gbx_top` | first release | signed off at af06655, RTL frozen at 68ff1bb, layouts rebuilt from c7223f5 | SIGNOFF PASS, release run SIGNOFF PASS | [run 022](runs/022-frozen-outline-and-sign-off.rst) |
| 1.1 | `gbx_top_eco` | sticky register `ALARM`, a functional ECO | fc45370 | SIGNOFF PASS, release run SIGNOFF PASS | [run 023](runs/023-alarm-functional-eco.rst) |
| 1.2 | `gbx_top_lp` | a clock gate per SRAM bank and 55 spare groups, top built again | 07ef13b | SIGNOFF PASS, release run SIGNOFF PASS | [run 024](runs/024-bank-clock-gates.rst) |
| 1.3 | `gbx_top_meco` | `ALARM` bit 6 (skew timeout), metal-only on release 1.2's spares | layout b462691, proof fc38776 | SIGNOFF PASS, release run SIGNOFF PASS | [run 025](runs/025-skew-alarm-metal-eco.rst), [run 026](runs/026-meco-equivalence-two-proofs.rst) |
| 1.4 | `gbx_port_fast`, `gbx_top_fast` | release 1.3 at the 1.2 GHz grade: the top built again with the buffer word registered at the boundary, release 1.0's partition | layout 5434268 | SIGNOFF PASS, release run SIGNOFF PASS | [run 027](runs/027-fast-grade-measurement.rst), [run 028](runs/028-fast-grade-top.rst) |

Releases 1.1 to 1.4 are patches applied to a copy of release 1.0's sources, each after those
of the releases before it, and each of their tops takes release 1.0's place on the chip on the
same partition. `make signoff` rebuilds releases 1.0 to 1.3 in turn and then signs off release
1.4, whose top it lays out beside them, and `make
release-layouts` compares each release's final DEF and netlists with the digests of its clean
rebuild in `runs/`. The chip's side of each release, its commits and its clean rebuild are
described in the [integration notes](doc/integration.rst), one section a release.
Release 1.4's layout is commit 5434268, whose clean rebuild gave SIGNOFF PASS for both of the
grade's levels in both modes at SS, TT and FF with every own check passing, and later commits
add documents and the comparison with its digests (`runs/release-1.4.sha256`). Open for it, and
listed in the integration notes under Known limits: the worst flat path is the core reset into
a partition at +7.0 ps, since the partition's views carry no check at their reset pins; the
windows' take count at the full rate is a probe beside sign-off's bench, which may not reach
into the design; the partitions' power counts at their 1.0 GHz activity.
`signoff/pending` is empty. What the sign-off does not cover (the sample of DRC windows at the
top, the SRAMs' typical-only view) is listed in the integration notes under Known limits.

## Targets and results

Figures of releases 1.0 to 1.3 come from the whole sign-off runs of their clean rebuilds
(runs 022 to 025, release 1.0's at commit af06655), recorded in `runs/signoff.csv`. The
project's own checks (`make -f tools/checks.mk checks`, with `CHECK_TOP` naming the release's
top from release 1.1 on) ran in the same runs, on the same layouts and sign-off's extraction.
The partition is the same in every release. The 1.2 GHz grade's column comes from the clean
rebuild of commit 5434268 and its release runs (run 028), on both levels where two figures are
given, and states the grade's limit where it differs. Other figures name their source.

| Target | Limit | Partition | Top 1.0 | Top 1.1 | Top 1.2 | Top 1.3 | 1.2 GHz grade | Source |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS, both levels | sign-off |
| Release run, `signoff run --release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS, both levels | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.140 ns | +0.091 ns | +0.059 ns | +0.129 ns | +0.079 ns | 0 or more, core_clk at 0.833 ns: top +0.065 ns, partition +0.040 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.013 ns | +0.010 ns | +0.010 ns | +0.010 ns | +0.010 ns | top +0.010 ns, partition +0.013 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles | | 3125 | 3125 | 3125 | 3125 | 3125 blocks per us of core time (at least 3125), mean period 0.833000 ns | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost | as 1.0 | as 1.0 | as 1.0 | 300.4 to 302.1 ns, 49,382 cycles at most, 0 lost | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 16 ps, 177 ps | 49 ps, 327 ps | 48 ps, 327 ps | 60 ps, 355 ps | 61 ps, 355 ps | 62 ps, 361 ps | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 48.5 ps, 383.5 ps (SS) | 48.0 ps, 383.8 ps (SS) | 52.2 ps, 409.3 ps (SS) | 52.0 ps, 409.3 ps (SS) | 65.5 ps, 422.3 ps (SS) | own check |
| rx clock trees across the hierarchy | 80 ps skew, 350 ps insertion | | 16.3 ps, 266 to 274 ps (SS) | as 1.0 | 16.3 ps, 250 to 258 ps (SS) | 16.3 ps, 250 to 258 ps (SS) | 16.3 ps, 250 to 256 ps (SS) | own check |
| Port registers to top flops (review R6) | 50 ps | | 24.9 to 31.2 ps (SS), 15.9 to 16.9 ps (FF) | 24.9 to 31.2 ps (SS), 16.0 to 16.9 ps (FF) | 19.3 to 24.3 ps (SS), 18.6 to 20.1 ps (FF) | 19.4 to 24.8 ps (SS), 18.6 to 20.5 ps (FF) | 21.7 to 23.9 ps (SS), 27.7 to 30.0 ps (FF) | own check |
| Flat timing, func and shift, SS and FF | met | | met, worst hold +8.2 ps (shift, FF) | met, worst hold +8.3 ps (shift, FF) | met, worst hold +10.1 ps (FF) | met, worst hold +10.1 ps (FF), setup +54.2 ps (func, SS) | met at SS, TT and FF, worst setup +7.0 ps (func, SS, core reset into a partition), hold +10.2 ps (FF) | own check |
| Test clock gap between a partition's clock pins (shift) | 40 ps | | up to +36.7 ps (SS), +29.7 ps (FF) | up to +36.6 ps (SS), +29.7 ps (FF) | -18.5 to -7.5 ps (SS), -2.2 to +8.1 ps (FF) | -18.5 to -7.5 ps (SS), -2.2 to +8.1 ps (FF) | +5.6 to +16.8 ps (SS), +16.1 to +27.2 ps (FF) | own check |
| Gray pointer buses | 0.8 ns, 150 ps spread | | 339 ps, 138.9 ps (SS) | 339 ps, 139.0 ps (SS) | 339 ps, 140.5 ps (SS) | 339 ps, 140.5 ps (SS) | 339 ps, 137.7 ps (SS) | own check, [report](doc/gray_pointers.rst) |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% | 1.50% | 1.50% | 1.20% | 1.20% | 1.79% | sign-off |
| Power, workload | | 2.16 mW | 91.1 mW (78.2 mW in SRAMs, estimate) | 91.2 mW | 77.7 mW (goal 84; SRAM clock pins 29.0 mW, estimate) | 77.7 mW (goal 84, estimate) | no power goal; 80.7 mW (estimate) | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.2% | 2.0% | 2.0% | 3.0% | 3.0% | 2.6% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass, pass | pass, pass | pass, pass (with the gates and macro clock pins) | pass (21,112 flops, the two new ones in chains 16 and 18), pass (with an ALARM read) | pass, pass (at 0.833 ns, with the ALARM read) | own check |
| Die | 3,384 um2 and 28,084 um2 (outline at RTL freeze) | 112.8 x 30.0 um, 3,381 um2 | 219.4 x 128.0 um, 28,079 um2 | the same outline | the same outline | the same outline | the same outline | sign-off |
| Change against the release before (frozen check) | the goals of each release's configuration | | | 464 cells added, 215 removed, 0 resized or moved, 1,600 nets rerouted | ports, pins, pin order and outline kept | against release 1.2: 0 cells added, removed, resized or moved, 48 nets rerouted (goal at most 50), base layers, ports, pins, pin order, outline, M8, M9, V7 and V8 kept | against release 1.3: ports, pins, pin order and outline kept | sign-off |
| Utilization at the floorplan | 58% and 53% | 58% | 53.0% | | 53.3% | | 56.7% (57% for the frozen outline) | floorplan check |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 | 22,663 | 23,236 (the patched top synthesized whole; only its changed cones enter the layout) | 23,256 | 23,245 (sign-off's reference and the first proof's golden only, built like release 1.2's; the layout is release 1.2's with 19 spares wired) | 24,629 | sign-off |
| Coverage, lines and branches | 90% each | 100%, 99.4% (own bench) | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% | 99.7%, 99.2% | 99.4%, 99.0% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 20 (own bench) | 29, 18 | 30, 18 | 30, 18 | 30, 18 | 28, 18 | sign-off |

The locked `cells` setting is the size check's ceiling (1.5 times it), set at twice the
requirements' estimates, and the synthesized sizes are compared with the requirements' 19,000
and 17,000 in the specification. Figures on SRAM paths, SRAM power and IR drop rest on the
SRAM's typical-only view and are estimates. The sustained test is the bench's three skew runs
(`skew_fast`, `skew_slow`, `skew_split`). Their parameters and results, and the mutant
survivors with the arguments for them, are in the specification's verification plan.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the testbenches of both levels with their coverage and mutants, the patched copies of
releases 1.1 to 1.4 with their lock, design and testbench checks and unit testbenches, the
bad inputs of the project's checks, the partition's flow through placement with its floorplan
and equivalence checks, and the early sign-off of the constraints at both levels, and ends
with a line `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | releases 1.0 to 1.4 from a clean checkout, to sign-off and the project's own checks |
| `make gbx_top_eco-final` | release 1.1's functional ECO on release 1.0's signed-off top |
| `make eco-src`, `make alarm-bench` | release 1.1's patched copy, and its register file testbench |
| `make gbx_top_lp-final`, `make gbx_top_lp-signoff` | release 1.2's top to GDS on the partition's views, and its whole sign-off |
| `make lp-src`, `make lp-bench-cases` | release 1.2's patched copy, and the bank clock check on copies whose gates stay open or miss a cycle |
| `make power-groups POWER_LEVEL=LEVEL` | workload power of a top's sign-off run by group |
| `make gbx_top_meco-final`, `make gbx_top_meco-signoff` | release 1.3's top wired from release 1.2's spares, and its whole sign-off |
| `make gbx_top_meco-equivalence`, `make gbx_top_meco-equivalence-case` | release 1.3's two proofs, and their bad input |
| `make meco-src`, `make meco-bench` | release 1.3's patched copy, and its short bench run and register file testbench |
| `make meco-bench-cases`, `make meco-checks-cases` | release 1.3's bench on its bad copies, and the bad inputs of the scan trace, spare reach and four-state checks |
| `make fast-src` | release 1.4's patched copy at the 0.833 ns period |
| `make gbx_top_fast-layout`, `make fast-signoff`, `make gbx_top_fast-signoff` | release 1.4's top to its timing ECO, the grade's sign-off and own checks, and both |
| `make fast-bench-cases`, `make fast-take-probe fast-take-probe-case` | release 1.4's bench on its bad copies, the windows' take count and its bad copy |
| `make release-layouts` | release 1.0's layouts against its digests, another release's with `RELEASE_DIGESTS` |
| `make handoff` | hand-off views of the partition and the five tops in `build/handoff/` |
| `make gbx_top-floorplan-image gbx_top-doc-image gbx_port-doc-image` | the pictures above |
| `make gray-report-doc` | the [Gray pointer report](doc/gray_pointers.rst) of the routed layouts |
| `make model` | the three protocol models (needs the Debian package rumur, not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve top testbench runs in the four-state simulator |
| `make -f tools/checks.mk checks`, `bank-enable-slack`, `new-paths` | own checks on a top (`CHECK_TOP`), release 1.2's bank enables, release 1.3's new paths |
| `make -f tools/checks.mk timing-endpoints` | worst path into every failing endpoint, sorted into classes by `scripts/path_classes.py` |

A patched copy is made in `build/LEVEL/src` (`build/gbx_top_meco/src` for release 1.3).

The project needs the installed `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS at every level counts as signed off. It also needs OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, KLayout and the house tools for
synthesis, layout, simulation and equivalence, whose versions and roles are listed in
[tools/README.rst](tools/README.rst). Build products go to `build/`, which is best made a link
to a roomy disk, and the [integration notes](doc/integration.rst) are written for the chip
team.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | release 1.1's patches to the RTL and testbench |
| `lp/` | release 1.2's patches to the RTL and testbench, applied after release 1.1's |
| `eco/skew_alarm/` | release 1.3's patches to the RTL and testbench, applied after release 1.2's |
| `fast/` | release 1.4's patches, applied after release 1.3's |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair, ECO and hand-off scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes, Gray pointer report |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
