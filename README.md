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

**Release 1.1, signed off.** Release 1.1 adds the sticky register `ALARM` (0x018: lock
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
`gbx_top_eco` on the same layout. The record is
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
af06655 (run 022), and those of release 1.1 from the clean rebuild named above (run 023),
recorded in `runs/signoff.csv`, with the project's own checks (`make -f tools/checks.mk
checks`, with `CHECK_TOP=gbx_top_eco` for release 1.1) in the same runs, on the same layouts
and sign-off's extraction. The partition is the same in both releases. Other figures name
their source.

| Target | Limit | Partition | Top 1.0 | Top 1.1 | Source |
|---|---|---|---|---|---|
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| Release run, `signoff run --release` | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.140 ns | +0.091 ns | +0.059 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.013 ns | +0.010 ns | +0.010 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles | | 3125 | 3125 | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost | as 1.0 | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 16 ps, 177 ps | 49 ps, 327 ps | 48 ps, 327 ps | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 48.5 ps, 383.5 ps (SS) | 48.0 ps, 383.8 ps (SS) | own check |
| rx clock trees across the hierarchy | 80 ps skew, 350 ps insertion | | 16.3 ps, 266 to 274 ps (SS) | as 1.0 | own check |
| Port registers to top flops (review R6) | 50 ps | | 24.9 to 31.2 ps (SS), 15.9 to 16.9 ps (FF) | 24.9 to 31.2 ps (SS), 16.0 to 16.9 ps (FF) | own check |
| Flat timing, func and shift, SS and FF | met | | met, worst hold +8.2 ps (shift, FF) | met, worst hold +8.3 ps (shift, FF) | own check |
| Test clock gap between a partition's clock pins (shift) | 40 ps | | up to +36.7 ps (SS), +29.7 ps (FF) | up to +36.6 ps (SS), +29.7 ps (FF) | own check |
| Gray pointer buses | 0.8 ns, 150 ps spread | | 339 ps, 138.9 ps (SS) | 339 ps, 139.0 ps (SS) | own check, [report](doc/gray_pointers.rst) |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% | 1.50% | 1.50% | sign-off |
| Power, workload | | 2.16 mW | 91.1 mW (78.2 mW in SRAMs, estimate) | 91.2 mW | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.2% | 2.0% | 2.0% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass, pass | pass, pass | own check |
| Die | 3,384 um2 and 28,084 um2 (outline at RTL freeze) | 112.8 x 30.0 um, 3,381 um2 | 219.4 x 128.0 um, 28,079 um2 | the same outline | sign-off |
| Change against release 1.0 (frozen check) | the bounds of run 023 | | | 464 cells added, 215 removed, 0 resized or moved, 1,600 nets rerouted | sign-off |
| Utilization at the floorplan | 58% and 53% | 58% | 53.0% | | floorplan check |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 | 22,663 | 23,236 (the patched top synthesized whole; only its changed cones enter the layout) | sign-off |
| Coverage, lines and branches | 90% each | 100%, 99.4% (own bench) | 99.7%, 99.2% | 99.7%, 99.2% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 20 (own bench) | 29, 18 | 30, 18 | sign-off |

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
testbench, the bad-input cases of the release comparison and the frozen exceptions, the
partition's flow through placement with its floorplan check and its equivalence check, and
the early sign-off of the constraints at both levels, and ends with a line `N passed, N
failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | release 1.0: every level from a clean checkout to GDS and its views, the top's timing ECO stage, the sign-off of each level, the project's own checks and the comparison with the release's layouts; then release 1.1: the functional ECO, its sign-off, the own checks on its layout, its equivalence with the patched RTL and the register file's testbench |
| `make gbx_top_eco-final` | release 1.1's functional ECO on release 1.0's final top (needs release 1.0's layouts and their sign-off) |
| `make eco-src`, `make alarm-bench` | the patched copy of the sources in `build/gbx_top_eco/src`, and the register file's testbench on it |
| `make release-layouts` | release 1.0's final DEF and netlists against the release's digests |
| `make handoff` | the hand-off views (GDS, LEF, Liberty and sign-off's SPEF at SS, TT and FF, netlist, SDC) of the partition and both tops in `build/handoff/`, from the final layouts |
| `make gray-report-doc` | the Gray pointer report of the routed layouts, written to [doc/gray_pointers.rst](doc/gray_pointers.rst) |
| `make model` | the two protocol models (needs the Debian package rumur; not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve top testbench runs in the four-state simulator |
| `make -f tools/checks.mk checks` | flat timing, clock trees, Gray pointer buses, test clock gap, SLVT share, scan shift and reset checks, on release 1.0's top or with `CHECK_TOP=gbx_top_eco` on release 1.1's |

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
| `tb/`, `model/` | the testbenches of both levels, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair, ECO and hand-off scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes, Gray pointer report |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
