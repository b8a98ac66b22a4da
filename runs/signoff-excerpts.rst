Sign-off excerpts
=================

The check lines of the last whole sign-off run of each level, with the notes left out. The
partition's run is on the layout of run 012 rebuilt from the RTL of commit 68ff1bb, and the
top's on the layout of run 019 after its ECO stage.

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
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  equiv        5 of 5 items passed, 41 s
   PASS  lvs          7 of 7 items passed, 45 s
   PASS  crossings    11 of 11 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 61 s
   PASS  slack        33 of 33 items passed, 61 s
   PASS  corners      11 of 11 items passed, 61 s
   PASS  rtl          5 of 5 items passed, 99 s
   PASS  routing      5 of 5 items passed, 158 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  power        4 of 4 items passed, 259 s
   PASS  constrained  19 of 19 items passed, 286 s
   PASS  clocks       13 of 13 items passed, 286 s
   PASS  exceptions   3 of 3 items passed, 286 s
   PASS  sdc          23 of 23 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  ir           2 of 2 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  drc          3 of 3 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 452 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

gbx_top
-------

::

   signoff 1.6d: gbx_top (block, asap7); logs in build/signoff/gbx_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  crossings    8 of 8 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  macros       11 of 11 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  routing      5 of 5 items passed, 363 s
   PASS  exceptions   3 of 3 items passed, 492 s
   PASS  constrained  19 of 19 items passed, 492 s
   PASS  clocks       13 of 13 items passed, 492 s
   PASS  sdc          28 of 28 items passed, 493 s
   PASS  bench        21 of 21 items passed, 501 s
   PASS  power        8 of 8 items passed, 518 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  drc          3 of 3 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
