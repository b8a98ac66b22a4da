# Verbena-GBX

Verbena-GBX is the receive FlexE gearbox of a packet-optical chip. It takes four 50G FlexE
instances from four 50GBASE-R PCS receivers, each on its own recovered clock, finds and
checks their overhead, aligns them on their multiframe start, keeps their data blocks in a
store of sixteen SRAM macros and reads them out in lockstep as two 100G instances with a
rebuilt overhead. It is built in ASAP7 at 1.0 GHz as a top level with four copies of one
hardened port partition, in two speed grades, 1.0 GHz and 1.2 GHz. Release 1.5 is the
current one.

<img src="doc/images/gbx_top_floorplan.png" alt="Floorplan of the top level" width="480">

The placed top has the four partitions (red) on the west edge behind the 4.3 um port strip,
the six SRAM columns C0 to C5 (green) with the channels W, M1 to M3 and E between them, and
the keep-out (purple) in the northeast corner, which no layer crosses. Release 1.5's routed
layouts are in [gbx_top_meco.png](doc/images/gbx_top_meco.png) (1.0 GHz),
[gbx_top_fast.png](doc/images/gbx_top_fast.png) (1.2 GHz) and
[gbx_port.png](doc/images/gbx_port.png).

## Releases

| Release | Level | What changed | Commit | Verdict | Record |
|---|---|---|---|---|---|
| 1.0 | `gbx_port`, `gbx_top` | first release | signed off at af06655, RTL frozen at 68ff1bb, layouts rebuilt from c7223f5 | SIGNOFF PASS, release run SIGNOFF PASS | [run 022](runs/022-frozen-outline-and-sign-off.rst) |
| 1.1 | `gbx_top_eco` | sticky register `ALARM`, a functional ECO | fc45370 | SIGNOFF PASS, release run SIGNOFF PASS | [run 023](runs/023-alarm-functional-eco.rst) |
| 1.2 | `gbx_top_lp` | a clock gate per SRAM bank and 55 spare groups, top built again | 07ef13b | SIGNOFF PASS, release run SIGNOFF PASS | [run 024](runs/024-bank-clock-gates.rst) |
| 1.3 | `gbx_top_meco` | `ALARM` bit 6 (skew timeout), metal-only on release 1.2's spares | layout b462691, proof fc38776 | SIGNOFF PASS, release run SIGNOFF PASS | [run 025](runs/025-skew-alarm-metal-eco.rst), [run 026](runs/026-meco-equivalence-two-proofs.rst) |
| 1.4 | `gbx_port_fast`, `gbx_top_fast` | release 1.3 at the 1.2 GHz grade: the top built again with the buffer word registered at the boundary, release 1.0's partition | layout 5434268 | SIGNOFF PASS, release run SIGNOFF PASS | [run 027](runs/027-fast-grade-measurement.rst), [run 028](runs/028-fast-grade-top.rst) |
| 1.5 | `gbx_port`, `gbx_top_meco` (1.0 GHz), `gbx_port_fast`, `gbx_top_fast` (1.2 GHz) | three partition faults fixed (a one-frame slip, a status read after an rx clock stop, C of a frame with a broken block 1), OMF transitions marked before they move a port's frame count, the partition and both tops laid out again | partition f8edd1b, tops f8edd1b (1.2 GHz) and 063d234 (1.0 GHz) | `gbx_port` SIGNOFF PASS (27), `gbx_top_meco` SIGNOFF PASS (29), `gbx_port_fast` SIGNOFF PASS (27), `gbx_top_fast` SIGNOFF PASS (30) | [run 029](runs/029-partition-fixes.rst), [run 030](runs/030-tops-clock-spares-reset.rst), [run 031](runs/031-omf-marks-and-gate-copies.rst) |

Releases 1.1 to 1.5 are patches applied to a copy of release 1.0's sources, each after those
of the releases before it (`fix/` holds release 1.5's), and each of their tops takes release
1.0's place on the chip. Releases 1.0 to 1.4 carry three faults of the partition that release
1.5 fixes, so the chip takes release 1.5: `gbx_top_meco` at 1.0 GHz or `gbx_top_fast` at 1.2 GHz, on the partition `gbx_port` (signed off at the faster grade as `gbx_port_fast`). The
1.0 GHz top has release 1.3's function, laid out again from the floorplan in place of release
1.3's wiring change on release 1.2's spares, and the 1.2 GHz top release 1.4's. `make signoff`
builds and signs off release 1.5 alone. Releases 1.0 to 1.4, with release 1.1's functional
ECO and release 1.3's wiring change, whose scripts and patches stay in the tree, are built by
`make signoff` at commit f1c1f3d, and `make release-layouts` with `RELEASE_DIGESTS` compares
a rebuild with the digests in `runs/`. The chip's side of each release is described in the
[integration notes](doc/integration.rst), one section a release.

Release 1.5 was built from the netlists up on the working build and signed off run by run
(run 031): the partition laid out at commit f8edd1b and signed off as `gbx_port` (SIGNOFF
PASS, 27 passed) and, at 0.833 ns, as `gbx_port_fast` (SIGNOFF PASS, 27 passed); the 1.2 GHz
top laid out on it at commit f8edd1b and signed off as `gbx_top_fast` (SIGNOFF PASS, 30
passed); the 1.0 GHz top laid out at commit 063d234 and signed off as `gbx_top_meco`
(SIGNOFF PASS, 29 passed). Both tops copy the write window entries' clock gates before the clock
tree, so that their gated trees stay short. The tops' own checks pass but for one item each: the flat check of port register skew puts the window registers that take the words of `u_port2` and `u_port3` 50.7 and 50.8 ps from them at FF on the 1.0 GHz top and 50.2 ps at SS on the 1.2 GHz top, against 50 ps (`signoff/pending`). The
layouts were built on the working build, with stages that an earlier run had left in place
where their inputs had not changed, not in a clean clone, and no release run (`signoff run
--release`) or hand-off of release 1.5 has been made yet.
What the sign-off does not cover (the sample of DRC windows at the
top, the SRAMs' typical-only view) is listed in the integration notes under Known limits.

## Targets and results

Figures of release 1.5 come from whole sign-off runs on the working build, recorded in
`runs/signoff.csv` (run 031), and from the project's own checks on the same layouts and
sign-off's extraction (`make gbx_top_meco-checks` and `make gbx_top_fast-checks`, which run
`make -f tools/checks.mk checks` on each top). The partition's column holds its
figures at 1.0 GHz and, where a second figure is given, as `gbx_port_fast` at 0.833 ns.
Figures of releases 1.0 to 1.4 are in their run records and in this file at commit f1c1f3d.

| Target | Limit | Partition | Top, 1.0 GHz | Top, 1.2 GHz | Source |
|---|---|---|---|---|---|
| Sign-off verdict, whole run | SIGNOFF PASS | PASS (27 passed); `gbx_port_fast` SIGNOFF PASS (27 passed) | PASS (29 passed) | PASS (30 passed) | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.106 ns; +0.006 ns at 0.833 ns | +0.079 ns | +0.044 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.013 ns; +0.013 ns at 0.833 ns | +0.010 ns | +0.010 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles (per us of core time at 1.2 GHz) | | 3125 | 3125 blocks per us | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | passed | passed | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 14 ps, 196 ps | 84 ps, 370 ps (sign-off's figure; the port registers' skew is 28.2 ps against 50 at SS) | 107 ps, 373 ps (sign-off's figure, over the 100 ps asked; what sign-off checks is the port registers' skew, 33.2 ps against 41.65 at SS, and the own check across the hierarchy below is 96.2 ps) | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 91.0 ps, 461.6 ps (SS; 73.7 ps FF), latest sink behind a copy of `u_window2` entry 7's clock gate; rx trees 13.8 ps, 268 ps | 96.2 ps, 445.1 ps (SS; 76.6 ps TT, 64.5 ps FF), latest sink behind a copy of `u_window3` entry 7's clock gate; rx trees 13.8 ps, 281 ps | own check |
| Flat timing, func and shift, SS, TT and FF | met | | every path met (setup +77.8 ps at SS, hold +10.6 ps at FF; the core reset into `u_port3` +122.5 ps at SS); port register skew of `u_port2` and `u_port3` 50.7 and 50.8 ps against 50 at FF, missed (`signoff/pending`) | every path met (setup +43.1 ps at SS, hold +10.2 ps at FF; the core reset into `u_port3` +161.6 ps at SS); port register skew of `u_port2` and `u_port3` 50.2 ps against 50 at SS, missed (`signoff/pending`) | own check |
| Test clock gap between a partition's clock pins (shift) | 40 ps | | -18.8 to +20.8 ps (SS), -2.2 to +22.4 ps (FF) | -5.4 to +16.5 ps (SS), +9.9 to +21.7 ps (FF) | own check |
| Static IR drop | 1.0% partition, 2.0% top | 0.13% | 1.24% | 1.66% | sign-off |
| Power, workload | 84 mW at 1.0 GHz | 2.20 mW | 79.5 mW (estimate) | 82.0 mW (no goal, estimate) | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.3% | 3.6% | 3.5% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass (25 chains), pass (with an ALARM read) | pass, pass | own check |
| Spares: a free cell of each type within reach of every register | 30 um | | 15.9 um | 18.5 um | own check |
| Die | 3,384 um2 and 28,084 um2 (outline at RTL freeze) | 112.8 x 30.0 um, 3,381 um2 | 219.4 x 128.0 um, 28,079 um2 | the same outline | sign-off |
| Frozen check | ports, pins, pin order and outline of the 1.0 GHz top | | | kept | sign-off |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,989 | 23,324 | 24,700 | sign-off |
| Coverage, lines and branches | 90% each | 100%, 100% (own bench) | 99.7%, 99.3% | 99.5%, 99.0% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 20 (own bench) | 29, 15 | 27, 14 | sign-off |

The locked `cells` setting is the size check's ceiling (1.5 times it), set at twice the
requirements' estimates, and the synthesized sizes are compared with the requirements' 19,000
and 17,000 in the specification. Figures on SRAM paths, SRAM power and IR drop rest on the
SRAM's typical-only view and are estimates. The sustained test is the bench's three skew runs
(`skew_fast`, `skew_slow`, `skew_split`). Their parameters and results, and the mutant
survivors with the arguments for them, are in the specification's verification plan.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It makes release 1.5's patched copies, runs the testbenches of the partition and the 1.0 GHz
top with their coverage and mutants and those of both levels at 1.2 GHz, the register file
testbench, the bad inputs of the bench's and the project's own checks, the partition's flow
through placement with its floorplan and equivalence checks, and the early sign-off of the
constraints at every level, and ends with a line `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make meco-src`, `make fast-src` | the patched copies of the 1.0 GHz and 1.2 GHz tops, from which the partition is built too |
| `make gbx_port-place`, `make gbx_port-views` | the partition through placement, and to its final layout and timing views |
| `make signoff` | release 1.5 from a clean checkout, to sign-off and the project's own checks |
| `make gbx_top_meco-layout`, `make gbx_top_meco-checks`, `make gbx_top_meco-signoff` | the 1.0 GHz top to its timing ECO, its own checks, and both with its sign-off |
| `make gbx_top_fast-layout`, `make fast-signoff`, `make gbx_top_fast-signoff` | the 1.2 GHz top to its timing ECO, the grade's sign-off and own checks, and both |
| `make meco-bench`, `make meco-bench-cases`, `make meco-checks-cases` | a short bench run and the register file testbench, the bench on its bad copies, and the bad inputs of the scan trace, spare reach and four-state checks |
| `make lp-bench-cases` | the bank clock check on copies whose gates stay open or miss a cycle |
| `make fast-bench-cases`, `make fast-take-probe fast-take-probe-case` | the 1.2 GHz bench on its bad copies, the windows' take count and its bad copy |
| `make power-groups POWER_LEVEL=LEVEL` | workload power of a top's sign-off run by group |
| `make release-layouts RELEASE_DIGESTS=FILE` | final DEF and netlists against a release's digests |
| `make handoff` | hand-off views of the partition and both tops in `build/handoff/` |
| `make gbx_top-floorplan-image`, `make gbx_top_meco-doc-image gbx_top_fast-doc-image gbx_port-doc-image` | the floorplan picture above, from release 1.0's placed top, and the pictures of the routed layouts |
| `make gray-report-doc` | the [Gray pointer report](doc/gray_pointers.rst) of the routed layouts |
| `make model` | the three protocol models (needs the Debian package rumur, not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve top testbench runs of release 1.0's sources in the four-state simulator |
| `make -f tools/checks.mk checks`, `bank-enable-slack` | own checks on a top (`CHECK_TOP`), and its bank enables |
| `make -f tools/checks.mk timing-endpoints` | worst path into every failing endpoint, sorted into classes by `scripts/path_classes.py` |

A patched copy is made in `build/LEVEL/src` (`build/gbx_top_meco/src` for the 1.0 GHz top).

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
| `fix/` | release 1.5's patches, applied last to both tops' copies |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair, ECO and hand-off scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes, Gray pointer report |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
