028 Release 1.4: the 1.2 GHz grade's top built again
=====================================================

Release 1.4's top (``gbx_top_fast``) was synthesized from the patched RTL on the grade's
constraints (``constraints/gbx_top_fast.func.sdc``) and built again from the floorplan on with
release 1.2's settings and hooks (``flow/gbx_top_fast``), on release 1.0's partition and its
views. Three layouts were built on the working build, 8 threads each. The first two are of
the RTL patch's first form, the third of its final form, whose write window also counts the
coming offers in its room check (below).

Synthesis and placement
-----------------------

The synthesis at 0.833 ns gave 24,568 cells (6,620 registers, the 560 flops of the buffer
words among them) against release 1.2's 23,276, and its estimate missed the clock by 4 ps on
the scan outputs that pass through the top from the partitions, whose output budget is
absolute. The top starts at 56.6% utilization in the frozen outline, against 53.3% for
release 1.2. Placement met the clock with +93.7 ps on ideal clocks (+95.7 ps for the third
layout's netlist of 24,649 cells).

Hold at the inputs after the tree
---------------------------------

The first layout's repair after the clock tree left hold at -95.2 ps at SS and -77.3 ps at FF,
on 127 PCS inputs and on the APB and scan inputs, and routing kept it there::

    [INFO RSZ-9481] The rows are packed where 267 fixes of hold want their cells: those that
    make way cost setup, and pass after pass is undone.
    [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went
    from 57.383 to 16.939.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The inputs' buffers go into the port strip and the gaps between the partitions, where
release 1.2 put them too, but the word registers now also stand at the east end of those gaps,
and at 0.833 ns the cells that made way cost more setup than the repair could win back, so
each pass was undone. On the first layout's tree database, a pass that pads the inputs alone,
with the registers' own hold checks set aside and setup allowed to give, took 1,227 buffers
and cost 2 ps of setup at SS (23.1 to 21.1 ps). The full repair after it ended at +35.0 ps of
setup and +16.7 ps of hold at SS and +10.0 ps of hold at FF. The grade's level now runs that
pass before the full repair (``INPUT_HOLD_FIRST`` in ``flow/common/post_cts.tcl``).

==================================  ========  ========  ========  ========
After the tree (flow, ps)           setup SS  hold SS   setup FF  hold FF
==================================  ========  ========  ========  ========
layout 1, one repair                +23.1     -95.2     +225.1    -77.3
layout 2, inputs padded first       +27.9     +13.4     +225.6    +10.1
layout 3, final RTL                 +33.4     +15.3     n/r       +10.1
==================================  ========  ========  ========  ========

Layout 2 at sign-off
--------------------

A whole sign-off run of the second layout before the timing ECO met setup at SS by +77.8 ps
(``u_port3/port_locked`` to the aligner's state) and hold in ``func`` everywhere, and missed
hold in ``shift`` at FF on 33 endpoints by -21.6 ps at most (the APB request into the register
file's synchronizer), as the ECO stage expects to repair. Its bench failed, since the grade's
testbench was not in yet. Flat with the four partitions, setup was +23.6 ps at SS, on the core
reset's path into a partition's reset pipeline, bounded to 800 ps without clock latency.
After the ECO stage, sign-off's slack, clocks and electrical groups passed with +77.8 ps of
setup and +10.7 ps of hold.

The take rate
-------------

The grade's testbench counts the write windows' takes in ``errors`` at the full take rate. With
the room check of the 1.0 GHz grade each window took a word in 94.2 to 94.6% of the cycles in
which it could, against the 95% that the specification asks (release 1.3 gives 94.3% at 1.0
ns). Every refusal had an entry of the next pair occupied in the cycle before, although its
bank's offer wrote it before the pair would be staged. The RTL patch now counts such an entry
as free, from the next two offers, which the fixed schedule gives from the current one. The
windows then took a word in every such cycle (702 of 702 cycles), all twelve runs and the
bench's bad copies behaved as before, and the copy without the offers fails the take probe
(``tests/cases/fast_probe/room_old.patch``). The third layout is of this RTL.

Layout 3
--------

The third layout, of the final RTL, met the clock at every stage of the flow (+33.4 ps of
setup after the tree, +24.9 ps at global route), and the timing ECO on sign-off's first
extraction left +55.9 ps of setup and +37.9 ps of hold at SS and +10.3 ps of hold at FF in the
flow's own figures. Sign-off on the working build passed 30 groups; the record group failed
only because ``runs/signoff.csv`` had no row of the level yet, which the recorded run of the
clean rebuild writes.

===================================  ================  ================  =========
Figure (sign-off, working build)     release 1.3       release 1.4       limit
===================================  ================  ================  =========
setup slack, worst mode and corner   +78.6 ps          +65.4 ps          0
hold slack, worst mode and corner    +10.1 ps          +10.2 ps          0
core_clk skew, own level             61 ps             61.6 ps           100 ps
core_clk port register skew (SS)     n/r               10.4 ps           41.65 ps
IR drop                              1.20%             1.79%             2.0%
power, workload (estimate)           77.7 mW           80.68 mW          none
cell area                            5,048 um2         5,396 um2         n/a
wire length                          n/r               459,195 um        n/a
throughput                           3125 per kcycle   3125 per us       3125
mutants caught, all and control      30 and 18         28 and 18         26 and 14
rtl check, points on random cycles   91 of 19,846      28 of 21,538      n/a
===================================  ================  ================  =========

The project's own checks all passed on it (``make gbx_top_fast-checks``):

* flat timing with the four partitions, both modes at SS, TT and FF: setup +7.0 ps at SS in
  ``func``, +188.1 ps at TT and +244.3 ps at FF, hold +10.2 ps at FF, +20.6 ps at TT and
  +36.8 ps at SS (TT run on its own after the others). The worst flat setup
  path is the core reset into ``u_port3``'s reset pipeline, bounded to 800 ps from the pin with
  the clock's mean arrival counted in; the worst ``core_clk`` boundary path is +66.4 ps.
* ``core_clk`` across the hierarchy 65.5 ps of skew and 422.3 ps of insertion at SS; the rx
  trees 16.3 ps and 250 to 256 ps.
* test clock gap +5.6 to +16.8 ps at SS, +11.7 to +22.8 ps at TT and +16.1 to +27.2 ps at FF.
* SLVT 2.6% of the top's cells and 1.2% of the design's.
* scan shift through every chain and the four-state reset with the ALARM read, at the grade's
  core period.
* bank enable slack +203.8 ps at the SRAMs' ``ce`` pins and +116.3 ps at the gates at least.
* every register within reach of a spare group, and the floorplan check at 56.7%.
* the equivalence checker proved the final netlist equal to the patched RTL (EQUIVALENT).

Power by group, against release 1.2's sign-off (run 024), on the SRAMs' typical view and so an
estimate:

====================================  ==========  ==========
Group                                 1.2 (mW)    1.4 (mW)
====================================  ==========  ==========
SRAM clock pins                       28.95       28.65
SRAM other pins                       0.22        0.25
SRAM output nets                      0.24        0.20
SRAM leakage                          2.06        2.06
SRAM fixed figure of the limits       24.00       24.00
partitions, each from its own run     8.64        8.64
clock tree                            2.80        3.40
registers                             5.53        7.35
combinational logic                   5.29        6.13
total                                 77.74       80.68
====================================  ==========  ==========

The SRAM clock pins take about the same, since each bank is clocked in fewer of the faster
cycles (``ce`` high in 55.4% of them against 67.3%). The clock tree, registers and logic take
20% to 33% more, about the ratio of the clocks. The standard cells' leakage at TT is 0.022 mW,
0.013 mW of it SLVT. The partitions count with the power of their own run at 1.0 GHz, so their
share is low for this grade.

The flat reset path is the one figure that moved against the earlier tops (+54.2 ps in
release 1.3): the partitions' views have no check at their reset pins, so the top's repair
never sees its share of that path, and only the flat check does.

Clean rebuild
-------------

``make signoff`` in a clean clone of commit 5434268, with an empty home folder and 8 threads,
took 158 minutes and ended with no step failed. It rebuilt and signed off releases 1.0 to 1.3
as before (SIGNOFF PASS for ``gbx_port``, ``gbx_top``, ``gbx_top_eco``, ``gbx_top_lp`` and
``gbx_top_meco``, RELEASE LAYOUTS PASS against the digests of releases 1.0 to 1.3, every own
check and bad input as before), while it laid out release 1.4's top on 4 threads beside them.
That top's final DEF and netlist came out byte for byte those of the working build's third
layout (``runs/release-1.4.sha256``). Then:

* ``gbx_top_fast``: SIGNOFF PASS, 30 passed, recorded (setup +65.4 ps, hold +10.2 ps, power
  80.68 mW, IR drop 1.79%, throughput 3125 blocks per us).
* ``gbx_port_fast``, release 1.0's partition on the grade's constraints: SIGNOFF PASS, 27
  passed, recorded (setup +40.3 ps, hold +13.2 ps, coverage 100% and 100%, mutants 29 of 30
  and 20 of 20).
* the grade's own checks, beside the partition's sign-off: flat timing, trees, Gray buses and
  test clock gap at SS and FF, SLVT share, scan shift, four-state reset, bank enables, the
  floorplan check, spare reach, the equivalence of the final netlist with the patched RTL
  (EQUIVALENT), the power table, the take probe and its bad copy, and the bench's three bad
  copies, all as on the working build. Commit 5434268 ran the flat and tree checks at SS and FF
  only; the same checks at TT were run after it in the same clone and passed (flat timing in
  both modes, ``core_clk`` and rx trees, test clock gap).

In the same clone, ``signoff run --release`` gave SIGNOFF PASS for ``gbx_top_fast`` (31
passed, record 17 of 17) and for ``gbx_port_fast`` (28 passed), and ``make handoff`` wrote the
views of releases 1.0 to 1.3 with HANDOFF VIEWS PASS for all five levels. It skipped release
1.4, because its test read a variable set further down the makefile (mended since), and
``make gbx_port_fast-handoff gbx_top_fast-handoff`` then wrote the grade's views with HANDOFF
VIEWS PASS for ``gbx_top_fast`` and the partition folder's manifest of release 1.0's views.

Listed weaknesses: the flat reset path's +7.0 ps (the partition's views carry no check at its
reset pins, so the top's repair never sees it); the take probe stands beside sign-off's bench;
the partitions' power counts at 1.0 GHz activity. An attempt to bound the top's share of the
reset path at the partition pins (590 ps) gave a layout whose global-route estimate missed
setup by 145 ps on the core reset pipeline, so it was not taken.
