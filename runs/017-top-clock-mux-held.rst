017 Top clock muxes held, and the first whole sign-off of the routed top
=========================================================================

The top's placement check refused the eight reset pins of the partitions as unconstrained
(run 006). The partitions' views check these pins against their own clocks, but the top's
reset inputs had no arrival, so the 800 ps bound timed nothing. Each reset input now
arrives on the clock that releases it, and the top places with the check in force.

The clock tree stage then stopped where the SRAM clock pins are hung on the register tree:

::

   [ERROR FLW-0971] no leaf of core_clk near u_core.u_store.u_bank0_hi.u_macro

Placement repair had shrunk the core clock mux (``AO22x2_ASAP7_75t_R`` to
``AO22x1_ASAP7_75t_SL``), and the tree builder copied it out to its first branches
(``clone_1_u_core_clk_mux_u_clock_select`` and seven more), so no leaf led back to the root
through buffers alone. The clock muxes are now held as synthesized from the floorplan on,
and let go only while the root and test-clock delay buffers go in after the tree.

With both changes the top routed with no router violation, and the first whole sign-off
run of the top (``signoff run signoff/gbx_top.toml -j 8``, RTL of commit 68ff1bb) failed on
four things of its own:

::

   fail slew/func/SS: 79 pins over; worst u_core.u_window3.since_mfs[10]$_SDFFE_PP0P_/SE 0.445 ns (at most 0.32)
   fail rule/M6.W.2: 277 of 'Max. vertical width of M6 : 640nm' at (120.34, 58.87) ...
   fail rule/V7.M7.EN.1: 78 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   fail gbx_port: build/signoff/gbx_port/report.json says FAIL

The slew misses sit on scan-enable branches that timing repair at global route had
rebuffered under the case analysis that hides them (``rebuffer1312``, a ``BUFx2`` driving 20
enable pins). The DRC markers are the M6 and M7 pads of the via stacks from the M5 straps to
the M8 mesh, 1.6 um tall where M6 may be 0.64 um. The partition's own run failed on a bench
change under way at the time. Run 018 takes up the first two. Everything else passed,
among it equivalence, the RTL check, structure, crossings, routing, clocks, IR drop, gate
simulation and the top's mutants (29 of 30 and 17 of 20).

==============================  ==================  ==================
Figure                          Run 016             Run 017
==============================  ==================  ==================
Placement check                 report alone        in force, passes
Router violations               29                  0
WNS at global route (ps)        +84.9               +124.6
Hold at global route (ps)       +2.6                +9.0
Sign-off setup, hold (ns)       not run             +0.186, +0.009
core_clk skew, insertion (ps)   not run             45, 334
Static IR drop                  not run             1.17%
Power, workload                 not run             92.0 mW (79.1 mW in SRAMs)
DRC markers judged              not run             355
==============================  ==================  ==================
