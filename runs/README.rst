Runs
====

Each row is one run of the flow that decided something. Up to run 011 the figures are the
placed ones: slack at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and the
clock uncertainties, on placement estimates with ideal clocks, and overflow from the global
router's estimate. From run 012 on, rows marked sign-off give the worst slack over both modes
and all three corners as sign-off extracted and timed the routed layout, and rows of a flow
stage give the flow's own estimate at that stage. Hold is not judged before the clock tree.
DRC is the router's count after detailed routing. Area is the standard-cell and block area as
the flow or sign-off reports it (n/r where it was not recorded). Records of the runs are in
the files named in the first column.

==================================  ========  ============  ===========  ========  =========  ==============  ===  ==========
Run                                 Level     Stage         WNS (ps)     TNS (ps)  Hold (ps)  Overflow        DRC  Area (um2)
==================================  ========  ============  ===========  ========  =========  ==============  ===  ==========
001-partition-first-synthesis       gbx_port  synthesis     +15 (est.)   0         n/a        n/a             n/a  1515
002-scan-swap-drops-exceptions      gbx_port  placement     -217.8       -5676     n/a        none            n/a  1850
002-scan-swap-drops-exceptions      gbx_port  placement     +117.3       0         n/a        none            n/a  n/r
003-top-rows-under-keepout          gbx_top   placement     failed       n/a       n/a        n/a             n/a  n/a
004-top-placement-repair            gbx_top   placement     -248.7       -2496     n/a        not run         n/a  n/r
004-top-placement-repair            gbx_top   placement     +23.4        0         n/a        not run         n/a  n/r
005-weak-full-adders                gbx_port  placement     +155.4       0         n/a        none            n/a  1865
005-weak-full-adders                gbx_top   placement     +7.7         0         n/a        0 (1)           n/a  23467
006-top-reset-pins-unconstrained    gbx_top   placement     check fails  0         n/a        0 (1)           n/a  23467
007-rails-inside-die                gbx_port  placement     +125.7       0         n/a        none            n/a  1861
007-rails-inside-die                gbx_top   placement     -5.1         -5.1      n/a        0 (2)           n/a  23749
008-window-regions                  gbx_top   placement     +20.0        0         n/a        not run         n/a  23729
009-placement-repair-margin         gbx_port  placement     +156.1       0         n/a        none            n/a  1863
009-placement-repair-margin         gbx_top   placement     +106.4       0         n/a        0 (3)           n/a  23694
010-partition-strap-pitch           gbx_port  placement     +156.4       0         n/a        1 edge          n/a  1863
010-partition-strap-pitch           gbx_top   placement     +97.1        0         n/a        not run         n/a  23728
011-rx-clock-roots                  gbx_top   placement     +97.1        0         n/a        not run         n/a  23751
012-partition-trees-and-shift-hold  gbx_port  sign-off      +126.3       0         -117.5     6 edges (4)     0    2260
012-partition-trees-and-shift-hold  gbx_port  sign-off      +140.8       0         +2.1       5 edges (4)     0    2201
013-top-row-halo                    gbx_top   placement     -188.1       -1575     n/a        not run         n/a  n/r
013-top-row-halo                    gbx_top   placement     +169.6       0         n/a        not run         n/a  n/r
014-top-crosstalk-buffers           gbx_top   global route  failed       n/a       n/a        133% (5)        n/a  n/r
014-top-crosstalk-buffers           gbx_top   global route  +112.3       0         +19.9      1575 edges (4)  n/a  n/r
015-sram-stack-gap                  gbx_top   detail route  +112.3       0         +19.9      1575 edges (4)  10   n/r
015-sram-stack-gap                  gbx_top   detail route  +73.3        0         +19.5      1161 edges (4)  0    n/r
016-top-trees-and-strip-shorts      gbx_top   global route  n/a          n/a       -10.5      failed (6)      n/a  n/r
016-top-trees-and-strip-shorts      gbx_top   detail route  +84.9        0         +2.6       2968 edges (4)  29   24736
017-top-clock-mux-held              gbx_top   global route  +124.6       0         +9.0       1699 (7)        n/a  n/r
017-top-clock-mux-held              gbx_top   sign-off      +185.8       0         +9.2       1699 (7)        0    4823
018-top-grid-straps-and-strip       gbx_top   global route  +52.0        0         +1.1       1227 (7)        118  n/r
018-top-grid-straps-and-strip       gbx_top   global route  +116.7       0         +9.1       1116 (7)        0    n/r
018-top-grid-straps-and-strip       gbx_top   sign-off      +138.2       0         +2.2       1116 (7)        0    4871
019-shift-balance-and-eco           gbx_top   sign-off      failed (8)   n/a       -0.4       n/r             0    4865
019-shift-balance-and-eco           gbx_top   sign-off      +152.7       0         +10.6      n/r             0    4890
020-test-clock-and-core-pins        gbx_port  sign-off (9)  +140.3       0         +13.2      n/r             0    2253
020-test-clock-and-core-pins        gbx_top   ECO           +62.7        0         +5.6       n/r             0    n/r
021-clean-rebuild-and-release       gbx_port  sign-off      +140.3       0         +13.2      n/r             0    2253
021-clean-rebuild-and-release       gbx_top   sign-off      +65.5        0         +5.6       n/r             0    4957
021-clean-rebuild-and-release       gbx_top   sign-off      fails (10)   n/a       n/a        n/r             0    n/r
022-frozen-outline-and-sign-off     gbx_top   ECO (11)      +81.8        0         +10.3      n/r             0    n/r
022-frozen-outline-and-sign-off     gbx_port  sign-off      +140.3       0         +13.2      n/r             0    2253
022-frozen-outline-and-sign-off     gbx_top   sign-off      +91.0        0         +9.9       n/r             0    4839
023-alarm-functional-eco            gbx_top   ECO (12)      +38.9        0         +10.3      n/r             0    n/r
023-alarm-functional-eco            gbx_top   sign-off 1.1  +58.7        0         +9.9       n/r             0    4863
024-bank-clock-gates                gbx_top   global route  -8.6         n/r       n/r        152% (13)       n/a  n/r
024-bank-clock-gates                gbx_top   global route  +93.0        n/r       +10.4      n/r             n/a  n/r
024-bank-clock-gates                gbx_top   ECO           +119.6       0         +10.6      n/r             0    n/r
024-bank-clock-gates                gbx_top   sign-off 1.2  +129.4       0         +10.1      n/r             0    5048
025-skew-alarm-metal-eco            gbx_top   sign-off 1.3  +74.7 (14)   0         +10.1      n/r             0    5048
025-skew-alarm-metal-eco            gbx_top   sign-off 1.3  +78.6        0         +10.1      n/r             0    5048
026-meco-equivalence-two-proofs     gbx_top   sign-off 1.3  +78.6        0         +10.1      n/r             0    5048
027-fast-grade-measurement          gbx_top   STA (15)      -95.7        n/r       +10.1      n/r             n/a  n/r
027-fast-grade-measurement          gbx_port  STA (15)      +38.3        0         +13.1      n/r             n/a  n/r
028-fast-grade-top                  gbx_top   clock tree    +23.1        0         -95.2      n/a             n/a  n/r
028-fast-grade-top                  gbx_top   clock tree    +27.9        0         +13.4      n/a             n/a  n/r
028-fast-grade-top                  gbx_top   routed (16)   +77.8        0         -21.6      n/r             0    n/r
028-fast-grade-top                  gbx_top   sign-off 1.4  +65.4        0         +10.2      n/r             0    5396
028-fast-grade-top                  gbx_top   sign-off 1.4  +65.4        0         +10.2      n/r             0    5396
028-fast-grade-top                  gbx_port  sign-off 1.4  +40.3        0         +13.2      n/r             0    2253
029-partition-fixes                 gbx_port  timing (17)   -173.1       -671.2    -42.0      n/r             0    n/r
029-partition-fixes                 gbx_port  timing (17)   +119.0       0         +13.7      n/r             0    n/r
029-partition-fixes                 gbx_top   ECO (17)      -23.5        -44.6     n/a        n/r             0    n/r
029-partition-fixes                 gbx_top   ECO (17)      +12.9        0         +8.8       n/r             0    n/r
029-partition-fixes                 gbx_port  sign-off 1.5  +104.1       0         +10.6      n/r             0    2265
029-partition-fixes                 gbx_top   sign-off 1.5  +91.0        0         +9.5       n/r             0    4947
029-partition-fixes                 gbx_top   sign-off 1.5  +24.1        0         +10.0      n/r             0    5569
029-partition-fixes                 gbx_port  sign-off 1.5  +4.1         0         +10.6      n/r             0    2265
030-tops-clock-spares-reset         gbx_top   GRT (18)      n/r          n/r       n/r        11542, stopped  n/a  n/r
030-tops-clock-spares-reset         gbx_top   sign-off 1.5  +90.3        0         +9.8       n/r             0    5012
030-tops-clock-spares-reset         gbx_top   sign-off 1.5  +32.2        0         +0.1       n/r             0    5484
031-omf-marks-and-gate-copies       gbx_port  sign-off      +105.8 (19)  0         +13.3      n/r             0    2275
031-omf-marks-and-gate-copies       gbx_top   GRT (19)      n/r          n/r       n/r        6996            n/a  n/r
031-omf-marks-and-gate-copies       gbx_top   GRT (19)      n/r          n/r       n/r        3617            n/a  n/r
031-omf-marks-and-gate-copies       gbx_port  sign-off 1.5  +105.8       0         +13.1      n/r             0    2276
031-omf-marks-and-gate-copies       gbx_top   sign-off 1.5  +43.6        0         +10.2      n/r             0    5379
031-omf-marks-and-gate-copies       gbx_port  sign-off 1.5  +5.8         0         +13.1      n/r             0    2276
031-omf-marks-and-gate-copies       gbx_top   sign-off 1.5  +79.3        0         +9.7       n/r             0    5045
==================================  ========  ============  ===========  ========  =========  ==============  ===  ==========

(1) 1032 global-routing edges lie over the adjusted capacity by 1228 tracks in all, and every
one of them still has free tracks.

(2) 549 edges over the adjusted capacity by 629 tracks, every one with free tracks. The top's
placement check fails as in run 006, so this top was placed with the report alone.

(3) 897 edges over the adjusted capacity by 1015 tracks, every one with free tracks. Placed
with the report alone, as in (2).

(4) Global-routing edges over the adjusted capacity, all with free tracks.

(5) The repair at global route added 12,295 buffers, and the incremental route stopped
with GRT-0232 at 133% of the tracks.

(6) Run 10: hold repair after global routing could not close the scan links between
windows and the incremental route stopped with GRT-0232.

(7) The global router's total congestion figure after its last incremental pass.

(8) Setup met; one shift-mode hold path at FF missed by 0.4 ps before the ECO stage. The
second row is after the ECO stage.

(9) The timing, logic, layout and deck groups of sign-off, on the partition with the 40 ps
test clock budget. The top's row is the ECO stage's own estimate on sign-off's extraction.

(10) The top at the outline frozen at RTL freeze: one slew limit, a shift hold path in flat
timing at FF and a scan chain trace failed.

(11) The ECO stage's own figures on the frozen-outline layout of run 021, with sign-off's
extraction of the routed layout before the ECO and the router's extraction after it, for the
last of the ECO variants that run 022 compares.

(12) Release 1.1's functional ECO stage on release 1.0's final top, its own figures after
routing on the router's extraction.

(13) Release 1.2's top with the spare groups on the registers themselves: the peak demand
of global routing, near (4.6, 30.8) um in the port strip. The next row has them moved to the
emptiest spot nearby and 20 um of cover.

(14) Release 1.3's sign-off on the layout whose read term left core reset out: timing met,
and sign-off's equiv and rtl checks failed on read data flop 6. The next row is the signed-off
layout.

(15) Static timing of release 1.3's signed-off top (flat with release 1.0's partitions, the
top's row) and of release 1.0's partition alone at 0.833 ns, on sign-off's extraction, worst
over both modes and the three corners. The top fails setup at SS only, on 86 endpoints.

(16) Sign-off of release 1.4's second layout before its timing ECO, with the grade's testbench not yet in:
hold missed in shift only, at FF on 33 endpoints. The next row is the third layout, of the
final RTL, after the ECO, on the working build, and the two after it the clean rebuild of
commit 5434268 (the same top, byte for byte, and release 1.0's partition on the grade's
constraints).

(17) Release 1.5's first partition layout, whose new status paths were not yet bounded as
crossings (sign-off, timing groups only), the second (the same with the bounds), and the 1.2
GHz top on the second before and after its timing ECO, which took out 27 hold buffers (the
ECO's own figures, on sign-off's extraction before it and the router's after it). The rows
marked sign-off 1.5 are the third partition layout, at the frozen outline, and the tops on
it: ``gbx_top_meco`` at 1.0 GHz, ``gbx_top_fast`` and ``gbx_port_fast`` at 0.833 ns.

(18) Release 1.5's 1.2 GHz top with the tree builder's bound on the distance between tree
buffers, after the repair at global route, which then stopped (GRT-0232). The rows marked
sign-off 1.5 below it are both tops laid out again with spares on legal sites, split clock
nets and the reset drive: ``gbx_top_meco`` at 1.0 GHz and ``gbx_top_fast`` at 0.833 ns (open
on signal slew and one port register's clock skew).

(19) Release 1.5's partition with the marked OMF transitions, signed off once without the
scan enable's repair on the global route (failed on slew, 25 pins at up to 0.497 ns at SS),
and the 1.2 GHz top's tree step from run 030's placement with the trunk split and with the
clock gate copies (the first overflow of global routing). The rows marked sign-off 1.5 below
them are the partition, ``gbx_top_fast``, ``gbx_port_fast`` at 0.833 ns and ``gbx_top_meco``.

The row marked sign-off 1.1 is release 1.1's top, signed off in its own configuration
(``signoff/gbx_top_eco.toml``), the row marked sign-off 1.2 release 1.2's
(``signoff/gbx_top_lp.toml``), the rows marked sign-off 1.3 release 1.3's
(``signoff/gbx_top_meco.toml``), and the rows marked sign-off 1.4 release 1.4's
(``signoff/gbx_top_fast.toml`` and ``signoff/gbx_port_fast.toml``).
