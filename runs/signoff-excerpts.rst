Sign-off excerpts
=================

The check lines of the release runs of both levels (``signoff run --release``, run 021), with
the notes left out. Both ran in a clean clone on the layouts of its ``make signoff``. The
partition ran at commit 575aa54 and the top at commit 7daf647, whose flow and sources equal
575aa54's.

gbx_port
--------

::

   signoff 1.6d: gbx_port (block, asap7); logs in build/signoff/gbx_port
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 8 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 48 s
   PASS  crossings    11 of 11 items passed, 55 s
   PASS  equiv        5 of 5 items passed, 67 s
   PASS  routing      5 of 5 items passed, 113 s
   PASS  rtl          5 of 5 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  slack        33 of 33 items passed, 176 s
   PASS  corners      11 of 11 items passed, 176 s
   PASS  power        4 of 4 items passed, 211 s
   PASS  exceptions   3 of 3 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  constrained  19 of 19 items passed, 262 s
   PASS  sdc          23 of 23 items passed, 262 s
   PASS  bench        16 of 16 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  ir           2 of 2 items passed, 310 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 602 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

gbx_top
-------

::

   signoff 1.6d: gbx_top (block, asap7); logs in build/signoff/gbx_top
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        39 of 39 items passed, 133 s
   PASS  crossings    8 of 8 items passed, 136 s
   PASS  corners      11 of 11 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  macros       11 of 11 items passed, 282 s
   PASS  constrained  19 of 19 items passed, 404 s
   PASS  clocks       13 of 13 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  sdc          28 of 28 items passed, 405 s
   PASS  power        8 of 8 items passed, 410 s
   PASS  bench        21 of 21 items passed, 423 s
   PASS  routing      5 of 5 items passed, 443 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 585 s
   PASS  rtl          7 of 7 items passed, 605 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 28086 (at most 28084) [open: 28,086 um2 against the outline's 28,084 fixed at RTL freeze: the top, resynthesized on the partition's new views, asks for one more 0.054 um site column (219.456 x 127.98 um). A layout at the frozen width (219.402 um) broke a scan link, one slew limit and a shift hold path at FF in its clean rebuild, so the release keeps the wider outline]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL gbx_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
