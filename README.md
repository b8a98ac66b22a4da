# Verbena-GBX

Verbena-GBX is the receive FlexE gearbox of a packet-optical chip. It takes four 50G FlexE
instances from four 50GBASE-R PCS receivers, each on its own recovered clock, finds and
checks their overhead, aligns them on their multiframe start, keeps their data blocks in a
store of sixteen SRAM macros and reads them out in lockstep as two 100G instances with a
rebuilt overhead. It is built in ASAP7 at 1.0 GHz as a top level with four copies of one
hardened port partition.

![Routed top level](doc/images/gbx_top.png)

The picture shows the top as routed in run 015 of the runs table: the four partitions on the
west edge, six columns of SRAM macros, and the keep-out in the northeast corner, which no
layer crosses.

**Status: not signed off.** The partition passes every check of its sign-off run except the
mutant bar. The top is placed and routed, but its last route leaves violations in the west
port strip and it has no whole sign-off run yet. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

Figures are from the runs named in the last column. "Sign-off" is the partition's whole run
of `signoff` on the layout of run 012 (RTL as of commit 9b1b10d, which differs from the head
only in assertions and the top's clock mux); "bench" is `signoff run --only bench,coverage,mutants`
on the head's RTL; the others are records in [runs/](runs/README.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 3125 blocks per 1000 core cycles | 3125 | bench, workload run |
| Sustained skew test | 300 ns at ±100 ppm, under 50,000 cycles, no lost block | 300.4 to 302.1 ns, 47,765 cycles at most, 0 lost of about 109,600 each | bench, skew runs |
| Partition setup slack, every mode and corner | 0 or more | +0.145 ns | sign-off |
| Partition hold slack | 0 or more | +0.002 ns | sign-off |
| Top setup and hold at global route | 0 or more | +0.085 ns, +0.003 ns | run 016 (not signed off) |
| Partition clock skew, insertion | 80 ps and 100 ps, 350 ps and 600 ps | 20 ps, 175 ps | sign-off |
| Static IR drop | 1.0% partition, 2.0% top | 0.10% partition; top not run | sign-off |
| DRC, LVS, router violations (partition) | none | 0, pass, 0 | sign-off |
| Router violations (top) | none | 29 in the west port strip | run 016 |
| SLVT share | 35% of cells at most | 0.1% partition, 0.6% top | own check, placed |
| Gray pointer buses | 0.8 ns, 150 ps spread | 132 ps, 30 ps (placed, SS) | own check, placed |
| Utilization at the start | 58% partition, 53% top | 58.0%, 53.0% | floorplan check |
| Cells at synthesis | planned 19,000 a partition, 17,000 top | 8,904 a partition (8,701 at the first synthesis), 22,599 top | runs 001, 012, 011 |
| Coverage | 90% lines and branches | 99.6%, 98.7% | bench |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30 and 17 of 20; partition 24 of 30 and 15 of 20 (open) | CI run on commit 0f926a4 |

The locked sign-off limits give 38,000 and 34,000 planned cells, twice the 19,000 and
17,000 of the requirements; the synthesized sizes above are held against the requirements'
figures in the specification.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the testbench at both levels with its mutants, the partition's flow through
placement with its floorplan check and its equivalence check, and the early sign-off of the
constraints at both levels, and ends with a line `N passed, N failed`. Other targets:

| Command | What it does |
|---|---|
| `make gbx_port-place`, `make gbx_top-place` | synthesis, floorplan and placement of a level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off of each level and the project's own checks |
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
