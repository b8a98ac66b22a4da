Sign-off excerpts
=================

The check lines of the release runs of both levels of release 1.0 (``signoff run --release``,
run 022), of release 1.1's top (run 023), of release 1.2's top (run 024) and of release 1.3's top (run 025), with the notes left out. Both ran in a clean clone of commit d96fe07 on the layouts of its ``make
signoff``, which the rebuild at commit af06655 repeated unchanged, each with its own output folder (shown here as build/signoff/LEVEL); the partition
with ``-j 4``, the top with ``-j 8``.

gbx_port
--------

::

   signoff 1.6d: gbx_port (block, asap7); logs in build/signoff/gbx_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  lvs          7 of 7 items passed, 40 s
   PASS  equiv        5 of 5 items passed, 59 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  routing      5 of 5 items passed, 122 s
   PASS  crossings    11 of 11 items passed, 133 s
   PASS  rtl          5 of 5 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  slack        33 of 33 items passed, 174 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  bench        16 of 16 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  sdc          23 of 23 items passed, 298 s
   PASS  power        4 of 4 items passed, 305 s
   PASS  ir           2 of 2 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  drc          3 of 3 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 542 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

gbx_top
-------

::

   signoff 1.6d: gbx_top (block, asap7); logs in build/signoff/gbx_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  macros       11 of 11 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  corners      11 of 11 items passed, 128 s
   PASS  crossings    8 of 8 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  rtl          7 of 7 items passed, 320 s
   PASS  routing      5 of 5 items passed, 357 s
   PASS  bench        21 of 21 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 514 s
   PASS  clocks       13 of 13 items passed, 514 s
   PASS  constrained  19 of 19 items passed, 514 s
   PASS  sdc          28 of 28 items passed, 516 s
   PASS  power        8 of 8 items passed, 553 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  drc          3 of 3 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

gbx_top_eco
-----------

Release 1.1's top (run 023), ``signoff run signoff/gbx_top_eco.toml --release -j 8`` in a
clean clone of commit fc45370 on the layouts of its ``make signoff``, with its own output
folder (shown here as build/signoff/gbx_top_eco).

::

   signoff 1.6d: gbx_top_eco (block, asap7); logs in build/signoff/gbx_top_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  frozen       7 of 7 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        39 of 39 items passed, 163 s
   PASS  crossings    8 of 8 items passed, 170 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  macros       11 of 11 items passed, 209 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  routing      5 of 5 items passed, 373 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  bench        21 of 21 items passed, 420 s
   PASS  power        8 of 8 items passed, 520 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  constrained  19 of 19 items passed, 677 s
   PASS  clocks       13 of 13 items passed, 677 s
   PASS  sdc          28 of 28 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 713 s
   PASS  drc          3 of 3 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbx_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The frozen group's items on the same layout, from ``--only frozen -v``:

::

   PASS  frozen       7 of 7 items passed, 46 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 215 changes
           note: clock_tree: frozen.except allows 6 changes

Release 1.2
-----------

Release 1.2's top (run 024), ``signoff run signoff/gbx_top_lp.toml --release -j 8`` in a clean
clone of commit 07ef13b after ``make signoff``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  frozen       4 of 4 items passed, 101 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  macros       11 of 11 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        39 of 39 items passed, 171 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  crossings    8 of 8 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  routing      5 of 5 items passed, 310 s
   PASS  bench        21 of 21 items passed, 476 s
   PASS  clocks       13 of 13 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 510 s
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  sdc          28 of 28 items passed, 511 s
   PASS  power        8 of 8 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 607 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbx_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3
-----------

Release 1.3's top (runs 025 and 026), ``signoff run signoff/gbx_top_meco.toml --release -j 8
--out build/release_top_meco`` in a clean clone of commit fc38776 after ``make signoff``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  frozen       9 of 9 items passed, 102 s
   PASS  macros       11 of 11 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  slack        39 of 39 items passed, 195 s
   PASS  crossings    8 of 8 items passed, 202 s
   PASS  corners      11 of 11 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  routing      5 of 5 items passed, 383 s
   PASS  bench        21 of 21 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  exceptions   3 of 3 items passed, 580 s
   PASS  clocks       13 of 13 items passed, 580 s
   PASS  constrained  19 of 19 items passed, 580 s
   PASS  sdc          28 of 28 items passed, 581 s
   PASS  power        8 of 8 items passed, 630 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  gatesim      24 of 24 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbx_top_meco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4
-----------

Release 1.4's top (run 028), ``signoff run signoff/gbx_top_fast.toml --release -j 8 --out
build/release_top_fast`` in a clean clone of commit 5434268 after ``make signoff``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  frozen       4 of 4 items passed, 129 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  macros       11 of 11 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        39 of 39 items passed, 229 s
   PASS  corners      11 of 11 items passed, 229 s
   PASS  crossings    8 of 8 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  routing      5 of 5 items passed, 363 s
   PASS  bench        21 of 21 items passed, 654 s
   PASS  clocks       13 of 13 items passed, 689 s
   PASS  constrained  19 of 19 items passed, 689 s
   PASS  exceptions   3 of 3 items passed, 689 s
   PASS  sdc          28 of 28 items passed, 689 s
   PASS  rtl          7 of 7 items passed, 697 s
   PASS  power        8 of 8 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  ir           2 of 2 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1110 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbx_top_fast: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4's partition, release 1.0's layout on the grade's constraints, ``signoff run
signoff/gbx_port_fast.toml --release -j 8 --out build/release_port_fast`` in the same clone:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  equiv        5 of 5 items passed, 38 s
   PASS  lvs          7 of 7 items passed, 50 s
   PASS  rtl          5 of 5 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        33 of 33 items passed, 83 s
   PASS  corners      11 of 11 items passed, 83 s
   PASS  routing      5 of 5 items passed, 116 s
   PASS  bench        16 of 16 items passed, 213 s
   PASS  power        4 of 4 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 232 s
   PASS  constrained  19 of 19 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 232 s
   PASS  sdc          23 of 23 items passed, 232 s
   PASS  crossings    11 of 11 items passed, 243 s
   PASS  ir           2 of 2 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  drc          3 of 3 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 360 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gbx_port_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release 1.5
-----------

Release 1.5's levels (run 029), from ``make signoff`` on the working build at commit 7fe56fe,
each run with ``-j 8 --record`` into build/signoff/LEVEL, with the notes left out. No release
run was made.

gbx_port
~~~~~~~~

::

   signoff 1.6d: gbx_port (block, asap7); logs in build/signoff/gbx_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  routing      5 of 5 items passed, 125 s
   PASS  equiv        5 of 5 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  slack        33 of 33 items passed, 182 s
   PASS  rtl          5 of 5 items passed, 323 s
   PASS  bench        16 of 16 items passed, 347 s
   PASS  crossings    11 of 11 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 547 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  sdc          23 of 23 items passed, 549 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 658 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 793 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 963 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

gbx_top_meco
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_meco (block, asap7); logs in build/signoff/gbx_top_meco
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  slack        39 of 39 items passed, 286 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  crossings    8 of 8 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  routing      5 of 5 items passed, 901 s
   PASS  bench        21 of 21 items passed, 912 s
   PASS  constrained  19 of 19 items passed, 996 s
   PASS  clocks       13 of 13 items passed, 996 s
   PASS  exceptions   3 of 3 items passed, 996 s
   PASS  sdc          28 of 28 items passed, 998 s
   PASS  power        8 of 8 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  gatesim      24 of 24 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_top_meco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

gbx_top_fast
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_fast (block, asap7); logs in build/signoff/gbx_top_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  frozen       4 of 4 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  parasitics   3 of 3 items passed, 435 s
   FAIL  electrical   7 of 13 items passed, 437 s
           fail slew/func/SS: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.4467 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.4039 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.4348 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.3912 ns (at most 0.32)
           fail slew/func/FF: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.431 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.3868 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.4467 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.4039 ns (at most 0.32)
           fail slew/shift/TT: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.4348 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.3912 ns (at most 0.32)
           fail slew/shift/FF: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.431 ns (at most 0.32), clkbuf_leaf_1__07954_/A 0.3868 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 451 s
   PASS  corners      11 of 11 items passed, 458 s
   PASS  macros       11 of 11 items passed, 476 s
   PASS  crossings    8 of 8 items passed, 485 s
   PASS  routing      5 of 5 items passed, 598 s
   PASS  coverage     3 of 3 items passed, 602 s
   PASS  lvs          7 of 7 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 792 s
   PASS  bench        21 of 21 items passed, 1478 s
   FAIL  clocks       11 of 13 items passed, 1491 s
           fail slew/func/TT: 80.218 ps (at most 60), u_core.u_window2.gen_entry[0].block_q[23]$_DFF_P_/CLK; 13 of 6689 pins over
           fail slew/shift/TT: 80.218 ps (at most 60), u_core.u_window2.gen_entry[0].block_q[23]$_DFF_P_/CLK; 13 of 6689 pins over
   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1492 s
   PASS  sdc          28 of 28 items passed, 1493 s
   PASS  power        8 of 8 items passed, 1523 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  mutants      2 of 2 items passed, 2291 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gbx_top_fast (not signed off): 28 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, faults, record

gbx_port_fast
~~~~~~~~~~~~~

::

   signoff 1.6d: gbx_port_fast (block, asap7); logs in build/signoff/gbx_port_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  equiv        5 of 5 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  routing      5 of 5 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        33 of 33 items passed, 177 s
   PASS  corners      11 of 11 items passed, 177 s
   PASS  crossings    11 of 11 items passed, 187 s
   PASS  rtl          5 of 5 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  constrained  19 of 19 items passed, 402 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  sdc          23 of 23 items passed, 402 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 484 s
   PASS  bench        16 of 16 items passed, 584 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 856 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_port_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Release 1.5, tops of run 030
----------------------------

Release 1.5's two tops laid out again on run 029's partition (run 030), each from a whole
``signoff run`` with ``-j 6 --record`` on the working build at commit 6608336, with the notes
left out and the pending rows' reasons cut from the open items. No release run was made.

gbx_top_meco
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_meco (block, asap7); logs in build/signoff/gbx_top_meco
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  macros       11 of 11 items passed, 575 s
   PASS  equiv        6 of 6 items passed, 842 s
   PASS  crossings    8 of 8 items passed, 843 s
   PASS  routing      5 of 5 items passed, 896 s
   PASS  parasitics   3 of 3 items passed, 967 s
   PASS  electrical   13 of 13 items passed, 967 s
   PASS  slack        39 of 39 items passed, 968 s
   PASS  corners      11 of 11 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1368 s
   PASS  power        8 of 8 items passed, 1570 s
   PASS  bench        21 of 21 items passed, 1573 s
   PASS  coverage     3 of 3 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  gatesim      24 of 24 items passed, 2013 s
   PASS  constrained  19 of 19 items passed, 2051 s
   PASS  clocks       13 of 13 items passed, 2052 s
   PASS  exceptions   3 of 3 items passed, 2052 s
   PASS  sdc          28 of 28 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2646 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_top_meco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

gbx_top_fast
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_fast (block, asap7); logs in build/signoff/gbx_top_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  frozen       4 of 4 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 249 s
   OPEN  electrical   11 of 13 items passed, 249 s
           fail slew/func/SS: 3 pins over; worst _27401_/B2 0.3326 ns (at most 0.32), u_core.u_window3.gen_entry[2].block_q[18]$_DFF_P_/SI 0.3289 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst _27401_/B2 0.3326 ns (at most 0.32), u_core.u_window3.gen_entry[2].block_q[18]$_DFF_P_/SI 0.3289 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 471 s
   PASS  macros       11 of 11 items passed, 644 s
   PASS  routing      5 of 5 items passed, 697 s
   PASS  bench        21 of 21 items passed, 754 s
   PASS  crossings    8 of 8 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 874 s
   PASS  exceptions   3 of 3 items passed, 1248 s
   OPEN  clocks       12 of 13 items passed, 1249 s
           fail port_skew/func/SS/core_clk: 0.044104 ns (at most 0.04165), u_core.u_window0.gen_entry[5].word_q[3]$_DFF_P_/CLK at 0.4412, mean 0.3971; 1 of 284 port registers over
   PASS  constrained  19 of 19 items passed, 1249 s
   PASS  sdc          28 of 28 items passed, 1250 s
   PASS  coverage     3 of 3 items passed, 1363 s
   PASS  power        8 of 8 items passed, 1587 s
   PASS  ir           2 of 2 items passed, 2002 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   PASS  drc          3 of 3 items passed, 2405 s
   PASS  mutants      2 of 2 items passed, 2771 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gbx_top_fast (not signed off): 28 passed; open: clocks, electrical; not applicable: antenna, rebuilt, faults, record

Release 1.5, run 031
--------------------

Release 1.5's partition with the marked OMF transitions and both tops laid out again on it
(run 031), each from a whole run of ``signoff run`` with ``--record`` on the working build,
one at a time: the partition's from ``make signoff`` and the 1.2 GHz grade's from ``make
fast-signoff`` at commit a3203aa, the 1.0 GHz top's at commit 13f31db. Notes and figures
lines are left out.

gbx_port
~~~~~~~~

::

   signoff 1.6d: gbx_port (block, asap7); logs in build/signoff/gbx_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  equiv        5 of 5 items passed, 84 s
   PASS  crossings    11 of 11 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  rtl          5 of 5 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  corners      11 of 11 items passed, 204 s
   PASS  slack        33 of 33 items passed, 205 s
   PASS  routing      5 of 5 items passed, 217 s
   PASS  bench        16 of 16 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  constrained  19 of 19 items passed, 564 s
   PASS  sdc          23 of 23 items passed, 565 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  coverage     3 of 3 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1225 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

gbx_top_fast
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_fast (block, asap7); logs in build/signoff/gbx_top_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       4 of 4 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   13 of 13 items passed, 392 s
   PASS  slack        39 of 39 items passed, 397 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  crossings    8 of 8 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  macros       11 of 11 items passed, 734 s
   PASS  routing      5 of 5 items passed, 890 s
   PASS  coverage     3 of 3 items passed, 1040 s
   PASS  bench        21 of 21 items passed, 1057 s
   PASS  rtl          7 of 7 items passed, 1176 s
   PASS  power        8 of 8 items passed, 1681 s
   PASS  exceptions   3 of 3 items passed, 1841 s
   PASS  clocks       13 of 13 items passed, 1841 s
   PASS  constrained  19 of 19 items passed, 1841 s
   PASS  sdc          28 of 28 items passed, 1842 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  gatesim      24 of 24 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

gbx_port_fast
~~~~~~~~~~~~~

::

   signoff 1.6d: gbx_port_fast (block, asap7); logs in build/signoff/gbx_port_fast
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  routing      5 of 5 items passed, 108 s
   PASS  equiv        5 of 5 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  corners      11 of 11 items passed, 164 s
   PASS  slack        33 of 33 items passed, 165 s
   PASS  rtl          5 of 5 items passed, 210 s
   PASS  crossings    11 of 11 items passed, 238 s
   PASS  exceptions   3 of 3 items passed, 369 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  sdc          23 of 23 items passed, 371 s
   PASS  power        4 of 4 items passed, 621 s
   PASS  bench        16 of 16 items passed, 623 s
   PASS  coverage     3 of 3 items passed, 658 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  gatesim      24 of 24 items passed, 817 s
   PASS  drc          3 of 3 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 995 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_port_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

gbx_top_meco
~~~~~~~~~~~~

::

   signoff 1.6d: gbx_top_meco (block, asap7); logs in build/signoff/gbx_top_meco
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 317 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  slack        39 of 39 items passed, 377 s
   PASS  corners      11 of 11 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  macros       11 of 11 items passed, 593 s
   PASS  routing      5 of 5 items passed, 1199 s
   PASS  exceptions   3 of 3 items passed, 1336 s
   PASS  constrained  19 of 19 items passed, 1337 s
   PASS  clocks       13 of 13 items passed, 1337 s
   PASS  sdc          28 of 28 items passed, 1338 s
   PASS  bench        21 of 21 items passed, 1342 s
   PASS  coverage     3 of 3 items passed, 1344 s
   PASS  power        8 of 8 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 1507 s
   PASS  rtl          7 of 7 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_top_meco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

