024 Release 1.2: bank clock gates and spare cells
=================================================

Release 1.2 (``gbx_top_lp``) clocks each bank of the block store through a clock gate of its
own and carries spare cells for later metal-only changes. Unlike release 1.1 it is a new
top, placed and routed again from the floorplan on, with release 1.0's partition and views
unchanged and the ports, pins, pin order and outline frozen to release 1.0's top, so that the
chip can put it in place of release 1.1. The RTL and testbench changes are ``lp/rtl.patch``
and ``lp/tb.patch``, applied by make after release 1.1's patches to a copy in
``build/gbx_top_lp/src``. The layout's level is ``flow/gbx_top_lp``, which takes the top's own
settings and scripts and adds hooks for the gates and the spares. Sign-off's configuration
is ``signoff/gbx_top_lp.toml`` on the locked limits with the power goal of 84 mW.

Figures below are from the clean rebuild of commit 07ef13b described at the end, which gave
the same layouts and figures as the working build.

Power before the change
-----------------------

Release 1.1's sign-off power report (clean rebuild of fc45370, run 023) by group, from the
report's instance table and the workload's activity (``make power-groups
POWER_LEVEL=gbx_top_eco``, ``scripts/power_groups.py``). The SRAM figures rest on the kit's
typical view and are estimates.

====================================  ==========  ==========  ========
Group                                 1.1 (mW)    1.2 (mW)    change
====================================  ==========  ==========  ========
SRAM clock pins                       43.04       28.95       -14.09
SRAM other pins                       0.22        0.22        0
SRAM output nets                      0.23        0.24        +0.01
SRAM leakage                          2.06        2.06        0
SRAM fixed figure of the limits       24.00       24.00       0
partitions, each from its own run     8.64        8.64        0
clock tree                            2.68        2.80        +0.12
registers                             5.44        5.53        +0.09
combinational logic                   4.87        5.29        +0.42
total                                 91.19       77.74       -13.45
====================================  ==========  ==========  ========

The 78.2 mW that release 1.1 reports in its macros is three things. The SRAMs' Liberty gives
45.55 mW, of which 43.04 mW is the clock pin's 1.345 pJ on each of two edges a cycle. The
locked limits add a fixed 1.5 mW for each SRAM (``power.macro_mw``), 24.0 mW that follows
neither the clock nor the accesses. And each of the four partitions counts with the 2.16 mW
of its own run. The only large lever is therefore the clock pins. The SRAMs' other pins
(0.22 mW), the clock tree (2.68 mW) and leakage by threshold voltage (RVT 0.004, LVT 0.003,
SLVT 0.008 mW at TT) offer nothing worth a change, so no other lever was taken.

A bank's ``ce`` is high in 67.3% of the workload's time on every bank, so the gates save
32.7% of the clock pins' 43.04 mW, 14.1 mW. The gates, their buffers, the spares and a
slightly larger tree cost about 0.6 mW in the clock tree, register and logic groups.

The enable
----------

Release 1.1's setup slack at each macro's ``ce`` pin at SS, flat, on sign-off's extraction
(``make -f tools/checks.mk bank-enable-slack CHECK_TOP=gbx_top_eco`` on run 023's build):

====  ==============  ====  ==============
Bank  ce slack (ps)   Bank  ce slack (ps)
====  ==============  ====  ==============
0     +375.4          4     +356.5
1     +224.5          5     +250.7
2     +225.0          6     +344.3
3     +406.6          7     +236.4
====  ==============  ====  ==============

Every bank exceeds the gate's extra 130 ps by 94 ps or more, so the enable is the ``ce`` net
itself and no registered early enable was needed (review R14).

The gates in the layout
-----------------------

Each gate (``u_core.u_store.u_bankB_gate.u_icg``, ``ICGx1``) drives one ``BUFx12f`` clock
buffer (``bankB_clock_buffer``), which drives the bank's two macro clock pins (50 fF). Both are
placed after global placement in the channel between the bank's two macros, one row below
their facing clock pins. The gates' clock pins are held back from the tree builder, as
release 1.0 held back the SRAM pins, and hung on the built tree on the free tree net, one gate
a net, that brings the macro pins closest to the mean arrival of the registers within 40 um at
SS (``flow/gbx_top_lp/post_cts.tcl``). The four best nets by arrival are tried with the
gate's own wire.

Each gate at SS on sign-off's extraction (``bank-enable-slack`` on release 1.2):

====  ===========  ========  ==========  ===========  ========
Gate  enable (ps)  load fF   GCLK slew   macro slew   lead ps
====  ===========  ========  ==========  ===========  ========
0     +187.6       2.3       38.0        48.7         84.7
1     +265.2       2.3       38.3        49.2         88.1
2     +240.4       2.3       38.2        48.5         87.8
3     +271.0       2.3       38.1        48.7         86.6
4     +264.1       2.3       38.5        48.8         88.9
5     +265.5       2.3       39.5        48.1         93.4
6     +244.8       2.3       38.2        48.4         87.6
7     +231.0       2.4       41.0        47.8         90.1
====  ===========  ========  ==========  ===========  ========

The lead, from the gate's clock pin to the macro pins, is 85 to 93 ps against the plan's
110 ps. Sign-off times each gate's enable against the gate's clock pin by the cell's own
setup and hold arcs, in its setup and hold checks at SS, TT and FF, and those pass with its
clocks, electrical and constrained checks.
The latest ``core_clk`` sink across the hierarchy is a macro pin (bank 7), and the skew rose
from 48.0 to 52.2 ps against 100 ps.

Spares
------

55 groups, each of ``INVx2``, ``NAND2x2``, ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``BUFx2``, a
scan flop ``SDFHx1`` and the ``TIELOx1`` that ties every input, 440 cells (16 um2). They are
placed after global placement: a group starts at the first register in x and y order that no
group covers within 20 um, moved within 10 um to the emptiest 6 um square of the placement,
and legalized with the rest. The gates are held from repair (dont_touch), and the flops' clock
pins are on ``core_clk`` from before the tree, so the tree builder put them on leaves. Their
data, scan input and scan enable are tied, so the scan chain trace counts them apart. Every
one of the top's 6,086 registers has a group within 22.4 um on the routed layout (``make
gbx_top_lp-spares``, which fails above 30 um). The groups lie in the channels, the port strip
and the gaps between the partitions, where the top's own registers are.

.. image:: ../doc/images/gbx_top_lp_changes.png
   :width: 600

The picture (``make gbx_top_lp-doc-changes``) shows the macros in grey, the spare cells in
red and the gates and their buffers in green.

Utilization: 53.3% at the floorplan (the floorplan check, against 53% with one point of
tolerance), 58.2% placed and 67.0% routed by the same measure (release 1.0: 53.0%, 57.1% and,
after the ECO of release 1.1, 64.5%).

What failed on the way
----------------------

* The first spare placement put each group on the first uncovered register itself. Groups
  then landed in the port strip and the gaps between the partitions, the fullest parts of the
  die. Setup at global route fell to -8.6 ps at SS, against +64.4 ps without spares, and
  global routing asked for 152% near (4.6, 30.8) um. Moving each group to the emptiest spot
  within 10 um gave +106.1 ps at global route and no such hot spot.
* With 28 um and then 24 um of cover at global placement, seven and then five registers ended
  30 to 33 um from a group after legalization and repair. 20 um leaves 22.4 um at most.
* Left free to choose among all tree nets within 60 um, seven gates took one trunk net. Its
  load made the macros up to 44 ps late. Limited to nets one stage above the leaves, or to
  one gate a net within 40 um, four banks were up to 50 ps late, since the gate and buffer
  take about 84 ps against a leaf buffer's 40. One gate a net within 80 um, with the four best
  nets tried, leaves the macro pins 10 ps early to 25 ps late at the tree step.
* On sign-off's extraction the test clock reached the rx pins of ``u_port2`` and ``u_port3``
  44.0 and 44.6 ps after their core pins at SS, over the partition's 40 ps, and the ECO stage
  could not move the tap, which was already at the root buffer. The four rx clock muxes are
  now their SLVT twins (same footprint), and the gap is -18.5 to -7.5 ps at SS and -2.2 to
  +8.1 ps at FF.
* The flat timing and test clock gap checks refused the layout, since the spare cells'
  outputs drive nothing and so have no parasitics. Both now skip outputs that drive nothing,
  as they already skipped the partition outputs that the top leaves open. The scan chain
  trace counted the 32, later 55, spare flops as scan flops in no chain, and now counts scan
  flops with a tied scan enable apart.
* The first sign-off run read the released SRAM model, because the configuration named it,
  and every bench run failed with reads and writes in both phases. It now names the patched
  copy's model.

Before and after
----------------

Sign-off figures of release 1.1's top (run 023) and release 1.2's, on sign-off's extraction;
flat timing, skew, Gray pointers and the test clock gap from the project's own checks.

==============================================  =====================  =====================
Figure                                          Release 1.1            Release 1.2
==============================================  =====================  =====================
setup slack, func SS / TT / FF (ps)             +58.7 / +334.7 /       +129.4 / +332.8 /
                                                +398.4                 +400.4
hold slack, func SS / TT / FF (ps)              +39.7 / +21.1 / +9.9   +35.2 / +21.0 / +10.1
setup slack, shift SS / TT / FF (ns)            +5.102 / +5.368 /      +5.076 / +5.325 /
                                                +5.519                 +5.468
hold slack, shift SS / TT / FF (ps)             +39.7 / +22.5 / +9.9   +35.2 / +22.7 / +10.1
flat timing, func: setup SS, hold FF (ps)       +58.6, +10.2           +56.2, +10.1
flat timing, shift: hold SS, FF (ps)            +39.3, +8.3            +35.2, +10.1
core_clk skew and insertion across the          48.0, 383.8            52.2, 409.3
hierarchy, SS (ps)
port registers to top flops, R6, SS / FF (ps)   24.9 to 31.2 /         19.3 to 24.3 /
                                                16.0 to 16.9           18.6 to 20.1
test clock gap, SS / FF (ps)                    +19.9 to +36.6 /       -18.5 to -7.5 /
                                                +19.2 to +29.7         -2.2 to +8.1
Gray pointers, worst delay and spread, SS (ps)  339.0, 139.0           339.0, 140.5
clock skew and latency, own level (ps)          48.1, 327.4            60.5, 354.9
static IR drop                                  1.496%                 1.196%
power, workload (mW)                            91.19                  77.74
die, core, cells' area (um2)                    28,079, 27,961, 4,863  28,079, 27,961, 5,048
placed cells                                    32,714                 35,329
wire length (um), capacitance (pF)              428,992, 77.10         451,312, 81.93
DRC, router violations                          0, 0                   0, 0
stock DRC markers, sampled windows              52,991                 53,977
==============================================  =====================  =====================

Setup at SS gained 71 ps, because the layout was built again and release 1.1's worst path
(a released register that the ALARM change also hung on the read mux) was placed anew. The
tree is 27 ps longer, as the gates and spare flops add sinks and the macros now sit at the
end of the gated branches. Cell area grew by 185 um2: the gates, buffers and spares take
about 27 um2, and the rest is repair on a new placement.

Sign-off of the dev build gave SIGNOFF PASS for ``gbx_top_lp`` (30 passed), with power
77.74 mW against 84, bench 3125 blocks per kcycle, coverage 99.7% and 99.2%, mutants 30 of
30 and 18 of 20, and the equivalence of the final netlist with the patched RTL (eqcheck,
EQUIVALENT, 6 s). Every own check passes on the layout: flat timing in both modes at SS and
FF, clock trees, R6, Gray pointers, test clock gap, SLVT share (3.0% at the top), scan shift
through 25 chains, the four-state check with the gates' outputs and the macro clock pins, and
the bank enable report.

::

   SIGNOFF PASS gbx_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Clean rebuild
-------------

``make signoff`` in a clean clone of commit 07ef13b with an empty HOME, 8 threads, took 62
minutes. It gave SIGNOFF PASS for ``gbx_port`` (27 passed), ``gbx_top`` (29) and
``gbx_top_eco`` (30); release 1.0's layouts matched ``runs/release-1.0.sha256`` and release
1.1's ``runs/release-1.1.sha256`` (RELEASE LAYOUTS PASS twice); the frozen list, the
equivalence of release 1.1's netlist and the register file bench passed; and every own check
passed on both released tops. It then built ``gbx_top_lp`` from the floorplan, ran its timing
ECO (101 hold buffers, 387 nets rerouted) and gave SIGNOFF PASS for ``gbx_top_lp`` (30
passed), with every own check, the spares, the bad cases of the four-state and spare checks,
the equivalence of the final netlist with the patched RTL (EQUIVALENT) and the bench's bad
cases passing. Its final DEF and netlist were byte for byte those of the working build, and
its sign-off figures equal. ``signoff run signoff/gbx_top_lp.toml --release`` on the same
layout gave SIGNOFF PASS, 31 passed, with the record matched in 17 of 17 figures. ``make handoff`` then wrote the views of all four levels with
HANDOFF VIEWS PASS each; release 1.2's LEF is byte for byte release 1.0's top's, and its
read-back found the functional constraints at +131.3 ps setup and +35.2 ps hold. CI (``bash
.ci/run``, empty HOME) gave 19 passed, 0 failed in 16 minutes on the same commit, beside the
rebuild.
