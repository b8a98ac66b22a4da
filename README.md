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

**Release 1.0, signed off.** The release is commit af06655 for its flow and sources; later
commits change only documents and records. `make signoff` in a clean clone of commit af06655
rebuilt both levels from the RTL to GDS, ran the top's ECO stage and gave SIGNOFF PASS for
the partition and for the top, in both modes and at SS, TT and FF, with the die area goals
of the outline fixed at RTL freeze. Every one of the project's own checks passed in the same
run (flat timing across the hierarchy in both modes at SS and FF, clock trees, Gray
pointers, SLVT share, scan shift and the four-state reset check). `signoff run --release`
gave SIGNOFF PASS for both levels on the same layouts, built in a clean clone of commit
d96fe07, which differs from af06655 only in where the ECO stage's hold option is set. The
record is [run 022](runs/022-frozen-outline-and-sign-off.rst). `signoff/pending` is empty.
The RTL is frozen at commit 68ff1bb. What the sign-off does not cover (the sample of DRC
windows at the top, the SRAMs' typical-only view) is listed in the integration notes under
Known limits.

## Targets and results

Figures come from the whole sign-off runs of the clean rebuild at commit af06655, recorded in
`runs/signoff.csv`, and from the project's own checks (`make -f tools/checks.mk checks`) in
the same run, on the same layouts and sign-off's extraction. Other figures name their source.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict, `make signoff` | SIGNOFF PASS | PASS | PASS | sign-off |
| Release run, `signoff run --release` | SIGNOFF PASS | PASS | PASS | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.140 ns | +0.091 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.013 ns | +0.010 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles | | 3125 | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 16 ps, 177 ps | 49 ps, 327 ps | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 48.5 ps, 383.5 ps (SS) | own check |
| rx clock trees across the hierarchy | 80 ps skew, 350 ps insertion | | 16.3 ps, 266 to 274 ps (SS) | own check |
| Port registers to top flops (review R6) | 50 ps | | 24.9 to 31.2 ps (SS), 15.9 to 16.9 ps (FF) | own check |
| Flat timing, func and shift, SS and FF | met | | met, worst hold +8.2 ps (shift, FF) | own check |
| Test clock gap between a partition's clock pins (shift) | 40 ps | | up to +36.7 ps (SS) and +29.8 ps (FF) | ECO stage |
| Gray pointer buses | 0.8 ns, 150 ps spread | | 339 ps, 138.9 ps (SS) | own check, [report](doc/gray_pointers.rst) |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% | 1.50% | sign-off |
| Power, workload | | 2.16 mW | 91.1 mW (78.2 mW in SRAMs, estimate) | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.2% | 2.0% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass, pass | own check |
| Die | 3,384 um2 and 28,084 um2 (outline at RTL freeze) | 112.8 x 30.0 um, 3,381 um2 | 219.4 x 128.0 um, 28,079 um2 | sign-off |
| Utilization at the floorplan | 58% and 53% | 58% | 53.0% | floorplan check |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 | 22,663 | sign-off |
| Coverage, lines and branches | 90% each | 100%, 99.4% (own bench) | 99.7%, 99.2% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 20 (own bench) | 29, 18 | sign-off |

The locked `cells` setting is the size check's ceiling (1.5 times it), set at twice the
requirements' estimates; the synthesized sizes are compared with the requirements' 19,000
and 17,000 in the specification. Mutant survivors and the arguments for them are in the
specification's verification plan. Figures on SRAM paths, SRAM power and IR drop rest on
the SRAM's typical-only view and are estimates.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the testbenches of both levels with their coverage and mutants, the partition's flow
through placement with its floorplan check and its equivalence check, and the early sign-off
of the constraints at both levels, and ends with a line `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | every level from a clean checkout to GDS and its views, the top's ECO stage, then the sign-off of each level and the project's own checks |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC) in `build/handoff/`, from the final layouts |
| `make gray-report-doc` | the Gray pointer report of the routed layouts, written to [doc/gray_pointers.rst](doc/gray_pointers.rst) |
| `make model` | the two protocol models (needs the Debian package rumur; not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve top testbench runs in the four-state simulator |
| `make -f tools/checks.mk checks` | flat timing, clock trees, Gray pointer buses, SLVT share, scan shift and reset checks |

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
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbenches of both levels, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair, ECO and hand-off scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes, Gray pointer report |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
