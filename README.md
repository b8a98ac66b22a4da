# Verbena-GBX

Verbena-GBX is the receive FlexE gearbox of a packet-optical chip. It takes four 50G FlexE
instances from four 50GBASE-R PCS receivers, each on its own recovered clock, finds and
checks their overhead, aligns them on their multiframe start, keeps their data blocks in a
store of sixteen SRAM macros and reads them out in lockstep as two 100G instances with a
rebuilt overhead. It is built in ASAP7 at 1.0 GHz as a top level with four copies of one
hardened port partition.

![Routed top level](doc/images/gbx_top.png)

The picture shows the routed top of run 019: the four partitions on the west edge behind
the port strip, six columns of SRAM macros, and the keep-out in the northeast corner, which
no layer crosses. [doc/images/gbx_port.png](doc/images/gbx_port.png) shows the routed
partition. Both pictures are made by `make gbx_top-doc-image gbx_port-doc-image`.

**Status: both levels signed off.** `signoff run` gives SIGNOFF PASS for `gbx_port` (layout
of run 012 rebuilt on the RTL of commit 68ff1bb) and for `gbx_top` (run 019, after its ECO
stage), in both modes and all three corners. The RTL is frozen at commit 68ff1bb, as the
specification states. Two items stay open in `signoff/pending`, both outside the sign-off
command's own checks: the project's flat timing check across the hierarchy misses the port
register skew target and a shift-mode hold at FF, and the locked limits plan twice the
requirements' cell counts.

`make signoff` in a clean clone of commit e763523 rebuilt both levels from the RTL to GDS,
ran the top's ECO stage, gave SIGNOFF PASS at both levels with the same figures, and ended
with the project's own checks, of which only the flat timing check failed, as listed
(30 minutes on 8 threads).

## Targets and results

"Sign-off" figures come from the whole `signoff run` of each level on the layouts named
above, as recorded in `runs/signoff.csv`. The project's own checks (`make -f tools/checks.mk
checks`) were run on the same layouts and sign-off's extraction. Other figures name the run
record in [runs/](runs/README.rst).

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | sign-off |
| Setup slack, every mode and corner | 0 or more | +0.145 ns | +0.153 ns | sign-off |
| Hold slack, every mode and corner | 0 or more | +0.002 ns | +0.011 ns | sign-off |
| Throughput | 3125 blocks per 1000 core cycles | 3125 | 3125 | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost | bench, skew runs |
| Clock skew, insertion (own level) | 80 ps and 100 ps, 350 ps and 600 ps | 20 ps, 175 ps | 61 ps, 363 ps | sign-off |
| core_clk across the hierarchy | 100 ps skew, 600 ps insertion | | 61 ps, 346 ps (SS) | own check |
| rx clock trees across the hierarchy | 80 ps skew, 350 ps insertion | | 13 ps, 259 to 267 ps (SS) | own check |
| Port registers to top flops (R6) | 50 ps | | 54 to 59 ps at SS (open) | own check |
| Flat timing, func and shift | met | | func met; shift FF hold -24 ps (open) | own check |
| Gray pointer buses | 0.8 ns, 150 ps spread | | 154 ps, 82 ps (SS) | own check |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% | 1.49% | sign-off |
| Power, workload | | 2.38 mW | 92.2 mW (79 mW in SRAMs) | sign-off |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | sign-off |
| SLVT share | 35% of cells at most | 0.2% | 2.7% | own check |
| Scan shift through 25 chains, four-state reset | pass | | pass, pass | own check |
| Die | 58% and 53% at the start | 112.8 x 30.0 um | 219.4 x 128.0 um | specification |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 | 22,590 | sign-off |
| Coverage, lines and branches | 90% each | 100%, 100% | 99.7%, 99.2% | sign-off |
| Mutants, all and control | 26 of 30, 14 of 20 | 28, 18 | 29, 17 | sign-off |

The locked sign-off limits give 38,000 and 34,000 planned cells, twice the 19,000 and
17,000 of the requirements, so the size check passes against a looser figure; the
synthesized sizes are held against the requirements' figures in the specification. The
partition's mutants that survive are listed, with the reason no bench sees them, in the
specification's verification plan.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the testbench at both levels with its coverage and mutants, the partition's flow
through placement with its floorplan check and its equivalence check, and the early sign-off
of the constraints at both levels, and ends with a line `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | every level from a clean checkout to GDS and its views, the top's ECO stage, then the sign-off of each level and the project's own checks |
| `make model` | the two protocol models (needs the Debian package rumur; not run in CI) |
| `make -f tools/sim.mk sim-all` | the twelve testbench runs in the four-state simulator |
| `make -f tools/checks.mk checks` | flat timing, clock trees, Gray pointer buses, SLVT share, scan shift and reset checks |

The project needs the installed `signoff` command, which is its sign-off: only a verdict of
SIGNOFF PASS at every level counts as signed off. It also needs OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, KLayout and the house tools for
synthesis, layout, simulation and equivalence, whose versions and roles are listed in
[tools/README.rst](tools/README.rst). Build products go to `build/`, which is best made a link
to a roomy disk.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the protocol models |
| `constraints/` | the SDC of each level and mode |
| `flow/` | floorplan, power grid, clock tree, repair and ECO scripts and the settings of each level |
| `tools/` | everything that names the house tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
