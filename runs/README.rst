Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation and the clock uncertainties, on placement estimates
with ideal clocks, so it is the placed figure and not a sign-off one. Hold is not judged
before the clock tree. Overflow is the global router's estimate on the placed design, and no
run has been routed yet, so there is no DRC count. Area is the placed standard-cell and block
area as the flow reports it (n/r where it was not recorded). Records of the runs are in the
files named in the first column.

=================================  ========  =========  ===========  ========  ==========  =====  ==============
Run                                Level     Stage      WNS (ps)     TNS (ps)  Overflow    DRC    Area (um2)
=================================  ========  =========  ===========  ========  ==========  =====  ==============
001-partition-first-synthesis      gbx_port  synthesis  +15 (est.)   0         n/a         n/a    1515
002-scan-swap-drops-exceptions     gbx_port  placement  -217.8       -5676     none        n/a    1850
002-scan-swap-drops-exceptions     gbx_port  placement  +117.3       0         none        n/a    n/r
003-top-rows-under-keepout         gbx_top   placement  failed       n/a       n/a         n/a    n/a
004-top-placement-repair           gbx_top   placement  -248.7       -2496     not run     n/a    n/r
004-top-placement-repair           gbx_top   placement  +23.4        0         not run     n/a    n/r
005-weak-full-adders               gbx_port  placement  +155.4       0         none        n/a    1865
005-weak-full-adders               gbx_top   placement  +7.7         0         0 (1)       n/a    23467
006-top-reset-pins-unconstrained   gbx_top   placement  check fails  0         0 (1)       n/a    23467
007-rails-inside-die               gbx_port  placement  +125.7       0         none        n/a    1861
007-rails-inside-die               gbx_top   placement  -5.1         -5.1      0 (2)       n/a    23749
008-window-regions                 gbx_top   placement  +20.0        0         not run     n/a    23729
009-placement-repair-margin        gbx_port  placement  +156.1       0         none        n/a    1863
009-placement-repair-margin        gbx_top   placement  +106.4       0         0 (3)       n/a    23694
010-partition-strap-pitch          gbx_port  placement  +156.4       0         1 edge      n/a    1863
010-partition-strap-pitch          gbx_top   placement  +97.1        0         not run     n/a    23728
011-rx-clock-roots                 gbx_top   placement  +97.1        0         not run     n/a    23751
=================================  ========  =========  ===========  ========  ==========  =====  ==============

(1) 1032 global-routing edges lie over the adjusted capacity by 1228 tracks in all, and every
one of them still has free tracks.

(2) 549 edges over the adjusted capacity by 629 tracks, every one with free tracks. The top's
placement check fails as in run 006, so this top was placed with the report alone.

(3) 897 edges over the adjusted capacity by 1015 tracks, every one with free tracks. Placed
with the report alone, as in (2).
