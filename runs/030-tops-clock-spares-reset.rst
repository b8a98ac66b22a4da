030 Release 1.5: spare placement, split clock nets and the reset drive, both tops again
=========================================================================================

Run 029 left three misses on release 1.5's tops: the 1.2 GHz top's clock slew on the gated
clocks of single write window entries (and with it its ``core_clk`` skew across the
hierarchy), its spare reach, and the 1.0 GHz top's flat reset path. This run mends each
cause in the flow and lays both tops out again from their placed or clock-tree stage on
release 1.5's partition, whose layout and views are those of run 029. The partition itself
did not change.

Spare placement
---------------

The spare groups were created at global placement on spots among the overlapping cells, and
legalization then moved single cells of a group up to 40 um from it in the full gaps between
the partitions. Two further causes showed once each group's cells had to find a legal site
near their spot: global placement leaves some of the top's registers over a partition (1,487
of 6,652 on the 1.2 GHz top, counted on 2 um bins that take a bin as full where any part of
a block covers it), and with bins that fine and that rule the 2.4 um gaps between the
partitions had no open bin at all, so every group went to the channels at the die's edges and
the farthest register was 61.1 um from a free spare at placement.

``flow/gbx_top_lp/after_global_place.tcl`` now counts a bin as full only where its centre
lies on a block or blockage, counts each register over a block at the nearest open bin, and
puts each spare cell on the free row site nearest its group's spot, clear of taps, blocks,
blockages, bank gates and earlier spares, held FIRM so that legalization moves the logic
around it. Tried on both tops' global placements and legalized, the farthest register was
17.0 um (1.2 GHz, 60 groups) and 18.3 um (1.0 GHz, 54 groups) from a free spare of each type;
on the final layouts below it is 17.1 um and 17.9 um (at most 30).

Clock trees
-----------

In run 029's 1.2 GHz top one root buffer of a gated window tree drove leaf buffers up to
130 um away, and leaves of a BUFx16f reached registers spread over 134 um. From the same
placement of the 1.2 GHz top the tree step was run four ways, each judged at global route
(the tree builder's own buffers, its insertion at placement, and the global router's
overflow after its first pass and after the repair that follows it):

==========================================  ========  ==========  =================================
Tree step of the 1.2 GHz top                Buffers   Insertion   Global route
==========================================  ========  ==========  =================================
As before                                   439       149-352 ps  5,624 first; routed
As before, wide leaves split after it       439       149-352 ps  6,657 first; routed
``-distance_between_buffers 40``            820       223-433 ps  4,703 first, 11,542 after the
                                                                  repair; stopped (GRT-0232)
``-distance_between_buffers 40`` and        921       228-440 ps  20,657 first; 22,970 violations
``-sink_clustering_max_diameter 40``                              left by the detailed router
==========================================  ========  ==========  =================================

With the distance bound the repair at global route left 5,211 tracks over 115% in the
channel beside the SRAM pins, and global routing stopped. On the 1.0 GHz top the same bound
routed, but the deeper tree (562 ps of insertion in flat timing, against 444 ps in run 029)
left the partitions' port registers 55 to 76 ps before the top flops that they talk to, the
flat setup at -12.0 ps and the ``core_clk`` skew across the hierarchy at 102.1 ps, so the
tree builder's settings stay as they were for both tops.

The tree step now splits wide nets after the tree (``flow/common/post_cts.tcl``): a leaf whose
registers span more than 40 um (x and y added, ``CLOCK_LEAF_SPAN``) is cut at the median of
its longer side until no part spans more, and each far part gets a copy of the leaf buffer on
the same input net, at the part's centre, so that its registers keep their number of stages.
On the 1.2 GHz top (``CLOCK_TRUNK_SPLIT``) the other nets of the trees behind clock gates are
then split into parts of up to 80 um, each far part behind a buffer of its own on the net,
one stage more. Copies of a gate's root buffer on the gate's own output, tried first, made
1,437 nets cross the SRAMs' west edge on 1,285 tracks (GRT-0116). The final trees: 55 nets
split with 101 new buffers on the 1.0 GHz top, 134 nets with 220 on the 1.2 GHz top.

Reset drive
-----------

A partition's view checks its reset pins against its own clock pin with its clock tree's
latency counted in, while the resets' 800 ps bound leaves clock latency out. The top's repair
therefore saw ample slack on the core reset's way to the partitions, and in run 029 two small
buffers with 125 ps edges carried it there. The timing ECO now gives every buffer between
``core_rst_n`` and a partition's reset pin that is smaller than a BUFx12f that cell
(``ECO_RESET_PORTS``, ``ECO_RESET_BUFFER``); inverter pairs that the repair put in stay. On the
first trial layout of the 1.0 GHz top the flat path into ``u_port3``'s reset pipeline went
from -31.3 ps (run 029) to +20.6 ps at SS.

The 1.2 GHz grade without the fix
---------------------------------

The four bench runs that carry release 1.5's new checks were run on a copy of the 1.2 GHz
top with every patch but ``fix/rtl.patch``, in the simulator at 0.833 ns. Each printed 0
failures before its new part and failed in it:

==============  ======================================================================  ========
Run             First failure                                                           Failures
==============  ======================================================================  ========
``lock_loss``   ``FAIL no alignment drop within 7209 ns of a slip of 1 frames on port   37,647
                3`` (18,820 failures before the 31-frame part)
``clock_stop``  ``FAIL restart 53.0 ns after a stop at 20.8 ns: read of port 0 status     12
                0x05 returned 0xb02c1744, expected 0x0005a3c1``
``apb_reset``   ``FAIL restart 80.0 ns after a stop at 20.0 ns: read of port 0 status     9
                0x05 returned 0xb02c1744, expected 0x0005a3c1``
``calendar``    ``FAIL out0 k=9064 OH n=0 frame 103 (f=7): got ...0412e expected           5
                ...0452e``, then ``FAIL out0 frame 103 carries C = 0 under a valid
                CRC-16 0x802d``
==============  ======================================================================  ========

Sign-off
--------

Both tops were laid out on 4 threads each, the 1.0 GHz top from its clock tree stage on the
placement of this run and the 1.2 GHz top likewise, and each was signed off by a whole run of
``signoff run`` with ``--record`` on the working build at commit 6608336 (the pending rows as
committed with this record), followed by its own checks (``make gbx_top_meco-checks``,
``make gbx_top_fast-checks``). The partition is run 029's, whose sign-off runs stand.

===============================  =================  =================================
Figure (sign-off, worst of all)  Top, 1.0 GHz       Top, 1.2 GHz
===============================  =================  =================================
Verdict                          PASS (29)          OPEN (28): electrical, clocks
Setup slack                      +90.3 ps           +32.2 ps
Hold slack                       +9.8 ps            +0.1 ps
Power, workload (estimate)       78.6 mW (goal 84)  82.5 mW
Static IR drop                   1.37%              1.59%
Clock slew at register pins, TT  29.7 ps            48.3 ps
Coverage, lines and branches     99.7%, 99.3%       99.5%, 99.0%
Mutants, all and control         29, 17             27, 16
===============================  =================  =================================

The timing ECO ended at +79.8 ps of setup on the router's extraction at 1.0 GHz and +21.9 ps
at 1.2 GHz. Of the buffers and inverters on the core reset's way to the partitions it resized
one of two on the 1.0 GHz top and two of three on the 1.2 GHz top.

The 1.0 GHz top's own checks all passed: flat timing in both modes at SS and FF (setup +93.7
ps at SS; the core reset into ``u_port3``'s reset pipeline +101.8 ps, into ``u_port2`` +108.4
and ``u_port1`` +122.0), the ``core_clk`` tree across the hierarchy (45.4 ps of skew, 420.4 ps
of insertion at SS; run 029: 67.0 and 444.2), the test clock gap (-11.7 to +13.8 ps at SS,
+3.7 to +15.6 ps at FF), SLVT (2.2%), the scan shift, the four-state reset check, the bank
enables, the floorplan check, spare reach (17.9 um), the equivalence of the final netlist
with the patched RTL, the power table (78.61 mW) and the checks' and bench's bad inputs.

The 1.2 GHz top's clock slew now passes, and its spare reach (17.1 um), but sign-off leaves
two items open::

    fail slew/func/SS: 3 pins over; worst _27401_/B2 0.3326 ns (at most 0.32),
        u_core.u_window3.gen_entry[2].block_q[18]$_DFF_P_/SI 0.3289 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.044104 ns (at most 0.04165),
        u_core.u_window0.gen_entry[5].word_q[3]$_DFF_P_/CLK at 0.4412, mean 0.3971

The slew misses are on one net from a window register's ``QN`` (SDFHx1) to logic 66 um away
and the next flop's scan input. A first ECO with a 10% margin on the router's extraction
left a like net at 0.338 ns; with 20% that one was mended and this one left. The port
register is behind a write window entry's clock gate, in a far part that the split gave one
buffer stage more. The own checks passed for flat timing in func at SS, TT and FF and in
shift at SS and TT, the test clock gap, SLVT, the scan shift, the four-state check, the bank
enables, the floorplan, spares, the equivalence, the take probe and the bench's bad copies,
and failed on two: the ``core_clk`` tree across the hierarchy, 190.2 ps of skew at SS (142.5
TT, 117.1 FF; insertion 575.2 ps, latest sink ``u_core.u_window2.gen_entry[6].block_q[20]``),
and flat hold in shift at FF, -0.8 ps into ``u_regs.write_data[14]``.

What failed or was not checked
------------------------------

* The 1.2 GHz top is not signed off: its slew on three signal pins and one port register's
  clock skew stand in ``signoff/pending``, with its own checks' ``core_clk`` skew across the
  hierarchy and flat hold in shift. A slew repair on sign-off's extraction of the ECO's
  result, and a tree step that keeps the split gated branches in time with the rest, are not
  written yet.
* Two mutants of the status handshake's repair survive both tops' benches, and a third the
  1.2 GHz top's (specification, Survivors at the top); two are argued from the RTL, none was
  run by hand, and no test that catches them is written yet.
* The layouts were built on the working build, not in a clean clone; ``make signoff`` was not
  run as a whole, and no release run (``signoff run --release``) or hand-off was made.
* Trial layouts that were dropped: the 1.0 GHz top with the distance bound (flat setup -12.0
  ps, port registers 55 to 76 ps from the top flops, ``core_clk`` skew 102.1 ps), and the 1.2
  GHz top with copies of the gates' root buffers (global route stopped on GRT-0116).
* CI passed 24 of 24 steps in a clean clone of commit 5e5f4b7 with an empty HOME; the commits
  after it change the records, documents and pending rows only.
