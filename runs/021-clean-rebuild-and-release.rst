021 Clean rebuild and release 1.0
=================================

``make signoff`` ran in a fresh clone of commit 575aa54 with an empty HOME, on 8 threads
(``THREADS=8 SIGNOFF_JOBS=8``), from 22:19 to 22:53, 33 minutes. It rebuilt the partition
and the top from the RTL to GDS, wrote the partition's views, ran the top's ECO stage on
sign-off's extraction, gave each level a whole sign-off run with ``--record``, and ended with
the project's own checks. The layouts are those of run 020's last iteration, figure for
figure.

::

   SIGNOFF PASS gbx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 28086 (at most 28084)
   SIGNOFF FAIL gbx_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top was synthesized again on the partition's new views, which have more hold padding on
the crossings, and its outline script, which sizes the die from the netlist's area at 53%,
asked for one more column of sites: 219.456 um against the 219.402 um of the outline fixed at
RTL freeze. Every other check of both levels passed.

Frozen outline
--------------

Commit 403fde1 held the top at the frozen width, and a second clean clone rebuilt it
(22:57 to 23:24). The layout moved, and three checks failed:

::

   fail slew/func/SS: 1 pins over; worst hold14210/A 0.3843 ns (at most 0.32)
   FAIL hold slack -3.2 ps                    (flat timing, shift, FF, at out1_data[127])
   FAIL _05600_ reaches 0 scan stages         (scan chain trace, before the scan shift run)

The scan failure is a repair buffer that the trace of ``scripts/scan_chains.py`` cannot
follow to the next stage, and it was not analysed further. With no time left for another
rebuild, commit 57cae40 put the outline script back, and the release keeps the layout above.
The die area stays in signoff/pending.

Own checks
----------

=========================================  =============================================
Check (clean rebuild of 575aa54)           Result
=========================================  =============================================
flat timing, func, SS                      pass, setup +65.4 ps, hold +39.3 ps
flat timing, func, FF                      pass, hold +5.5 ps
flat timing, shift, SS and FF              pass, hold +39.3 ps and +5.5 ps
port register skew (R6), SS                26.7 to 41.0 ps, at most 50
port register skew (R6), FF                33.2 to 39.2 ps
core_clk across the hierarchy, SS          412.6 ps insertion, 66.3 ps skew
rx clock trees, SS                         265.1 to 267.8 ps insertion, 16.3 ps skew
Gray pointers, SS                          339.0 ps worst delay, 139.7 ps worst spread
Gray pointers, FF                          156.2 ps worst delay, 60.8 ps worst spread
SLVT share                                 0.2% partition, 3.0% top, 1.3% design
scan shift                                 25 chains, pass
four-state reset check                     1,115 samples, no unknown control output
=========================================  =============================================

The ECO stage gave the test clock gaps on sign-off's extraction:

::

   [INFO FLW-0981] u_port0: rx pin +34.9 ps (slow) and +27.7 ps (fast) from the core pin in shift
   [INFO FLW-0981] u_port2: rx pin +49.4 ps (slow) and +40.2 ps (fast) from the core pin in shift
   [WARNING FLW-0983] u_port2: the test clock gap is over the partition's budget of 40 ps

Release
-------

``signoff run --release`` ran in the same clone, the partition at commit 575aa54 and the
top at commit 7daf647, whose flow and sources equal 575aa54's, with ``-j 4`` and ``-j 8``.
Only the partition's own bench counts there.

::

   PASS  coverage     3 of 3 items passed, 284 s      (lines 100%, branches 99.4%)
   PASS  mutants      2 of 2 items passed, 602 s      (28 of 30, 20 of 20)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run is given in runs/signoff-excerpts.rst. ``make handoff`` then wrote the
views of both levels from the same build, and both read back cleanly (``HANDOFF VIEWS
PASS``), and ``make gray-report-doc`` wrote doc/gray_pointers.rst (16 rows, none failing).
