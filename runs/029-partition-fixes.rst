029 Release 1.5: three partition faults fixed, the partition and both tops laid out again
=========================================================================================

Three faults of the port partition broke rules of the interface with legal input at the
top's ports. Every release carries them, since every top stands on the same partition.
Release 1.5 fixes them in ``fix/rtl.patch``, applied after every other patch to the copies of
the 1.0 GHz top (``build/gbx_top_meco/src``) and the 1.2 GHz top (``build/gbx_top_fast/src``).
The partition is now synthesized from the 1.0 GHz copy, whose partition files equal the 1.2
GHz copy's. The partition and both tops were laid out again on the working build, the tops
on 4 threads each side by side.

The faults
----------

A slip of exactly one frame on one port was never seen. With ``OH_REPEAT`` = 1 and port 3's
stream skipping frame 6, port 3 kept its lock and counted two OMF errors a multiframe, 16
frames apart, and output 1 paired port 3's frame ``f + 1`` with port 2's frame ``f`` for
good. In multiframe lock ``gbx_oh_step`` flagged the multiframe start by its frame count alone
and dropped lock only on two OMF errors in a row, so the flagged start kept its spacing of
256 R rows and the write window's start check never fired. A slip of 31 frames behaved the
same. The fix restarts the count at an OMF fall that comes one frame early (where the count
expects frame 31) or one frame late (where it expects frame 1), if the frame before had its
block 1. The start then moves and the aligner drops.

A status read after an rx clock stop could return the word of the previous read's address.
A read of 0x08 cut by the 256-cycle limit while ``rx_clk_0`` stood left the responder in
FETCH or SETTLE with the old address, since its synchronizer never saw the request fall, and
once the clock ran again it answered the next read (of 0x05) with 0x08's word. Each request
now gets a tag on the core side, the answer carries the address and tag that it was fetched
for, and the core side takes only a matching answer. A stale one holds the request to the rx
side low until the answer falls, and the rx side then fetches again. The register file is
unchanged.

A frame whose block 1 had a broken sync header but passed its CRC carried the last
recognised C under a valid CRC-16, so the demux switched calendar one frame late.
``gbx_oh_extract`` took the buffer word's C only from a recognised block 1, while the word's
CRC flag came from the CRC check alone. C is now taken at block 1's position in every frame.

Tests
-----

The bench changes are in ``fix/tb.patch``, written from the specification by someone who did
not write the fix. Sign-off's design check allows twelve bench runs, so the new checks went
into existing runs of the top's bench: slips of one and of 31 frames on port 3 into
``lock_loss``, status reads cut by a stop of ``rx_clk_0`` into ``clock_stop``, the same cut by
an APB reset into ``apb_reset``, and a calendar switch in a frame whose block 1 has a one-bit
sync header error on ports 0 and 2 into ``calendar``. The partition's own bench model now
takes C at block 1's position and moves the multiframe start as the fix does, and its
``lock_loss`` run ends with whole-frame slips of one, 31 and ten frames.

Each extended run was run on the 1.0 GHz copy with every patch but ``fix/rtl.patch``, where
it fails in its new part alone (each part prints the failures before it, and they are 0),
and on the fixed copies of both grades, where it passes:

==============  ====================================================================  ========
Run             First failure without the fix                                         Failures
==============  ====================================================================  ========
``lock_loss``   ``FAIL no alignment drop within 7209 ns of a slip of 1 frames on      37,835
                port 3`` (the 31-frame part adds 18,918 more)
``clock_stop``  ``FAIL restart 127.0 ns after a stop at 21.6 ns: read of port 0       13
                status 0x05 returned 0xb02c1744, expected 0x0005a3c1``
``apb_reset``   ``FAIL restart 117.0 ns after a stop at 20.4 ns: read of port 0       10
                status 0x05 returned 0xb02c1744, expected 0x0005a3c1``
``calendar``    ``FAIL out0 k=8976 OH n=0 frame 102 (f=6): got ...0412e expected      5
                ...0452e``, then ``FAIL out0 frame 102 carries C = 0 under a valid
                CRC-16 0x7c83``
==============  ====================================================================  ========

Written first as five runs of their own, the same checks failed the same way on the unfixed
copy of the 1.2 GHz grade too. Folded into the twelve runs they were not run on that copy,
since its bench build was stopped. The bench check's simulation time rose from 23.4 s to
30.1 s at 1.0 GHz (31.3 s at 1.2 GHz). Each new part starts from fresh sources behind a full
reset, so it does not meet the state that the run's earlier parts left.

With the fix, the slips drop the alignment about 2.9 us after the slip and the group
realigns on multiframe 6, both outputs carry C = 1 in the frame of the switch under a correct
CRC-16, and every status read after a cut read returns its own value (32 reads ended with
``apb_pslverr`` after a stopped clock, and 30 were cut by an APB reset). The bench cannot look
inside the design, so the status checks sweep the stop over 56 offsets after the setup phase,
of which 12 to 16 fall between the rx side taking the address and answering (19 to 26 ns at
these clock phases only).

Partition
---------

The first layout of the fixed partition missed setup by 173 ps at SS on four endpoints, all
on the new status paths::

    fail setup/func/SS: -0.17311 ns (at least 0), stat_tag_q$_DFFE_PP_/QN to
    u_status.tag_q$_DFFE_PP_/D; 4 of 7583 endpoints miss, by 0.6712 ns in all
    fail hold/shift/FF: -0.04196 ns (at least 0), stat_tag_q$_DFFE_PP_/QN to
    u_status.tag_q$_DFFE_PP_/D; 4 of 7576 endpoints miss, by 0.09148 ns in all

The constraints bounded the status address as a crossing but not the new tag, nor the
compare of the answer's address and tag on the core side, so these were timed as paths
between related clocks, and hold repair left them alone since they missed setup. Both
functional SDC files now bound them to 800 ps like the other qualified crossings, with no hold
check, and sign-off's crossings check takes them as qualified by the request and the answer.
The second layout met timing at every corner (+119.0 ps of setup and +13.7 ps of hold on
sign-off's extraction), but its outline had grown with the netlist: the floorplan sizes the
partition's width from its cell area, and the fixes' 83 cells more made it 113.292 um,
against the 112.806 um frozen at RTL freeze. Its sign-off failed on the goal::

    fail die_area_um2: 3395.4 (at most 3384)

The width is now given in the partition's settings (``PARTITION_WIDTH``), so the outline stays
as frozen and the cells fill it a little more. The third layout, and both tops again on it,
are those signed off below.

1.2 GHz top
-----------

On the first partition layout the 1.2 GHz top missed setup at SS after routing, at -23.5 ps
on sign-off's extraction before the timing ECO, on a path into a buffer word's parity flop in
write window 3 that carried eight hold buffers. Sign-off's extraction gave that path 85 ps of
hold slack at FF, so the buffers, put in on placement estimates after the clock tree, were no
longer needed. The timing ECO now takes out such buffers one at a time, on paths under the
setup margin, where every hold path through the buffer keeps the hold margin and 5 ps more
without the buffer's delay (``ECO_HOLD_BUFFER_REMOVAL``, the 1.2 GHz top only). It took out 27
of the 53 hold buffers on those paths, and the ECO ended at +12.9 ps on the router's
extraction. That layout was dropped when the partition changed. On the second partition
layout the top met setup by +55.3 ps before the ECO, which then found no hold buffer to take
out.

Two own checks failed on the tops of the second partition layout, run on their sign-off
runs before the final ones:

* Flat timing: the core reset into ``u_port3``'s reset pipeline missed its 800 ps bound by
  11.5 ps at 1.0 GHz and 58.3 ps at 1.2 GHz (into the buffer's read-side reset synchronizers).
  A partition's view checks its reset pins against its own clock pin, so under the resets'
  bound, which leaves clock latency out, the partition's own clock latency counts at the top
  but not flat, and the top's repair saw too little of the path. The timing ECO now holds the
  resets to 600 ps at the partitions' reset pins, since the partition takes up to 185 ps
  from its pin to its reset flops at SS. The timer made no path end at those pins, so the
  bound found nothing to repair in either top's ECO, and it was taken out again after the
  final runs. The 1.2 GHz top's flat path met with +17.2 ps on the second partition layout
  by its layout alone.
* Spare reach: eleven registers of the 1.0 GHz top and one of the 1.2 GHz top ended 30.0 to
  30.9 um from a free spare of one type (at most 30). The groups now cover every register
  within 18 um at global placement in place of 20 um. On the second partition layout the 1.2
  GHz top then passed at 29.5 um and the 1.0 GHz top missed at 34.5 um, and on the third the
  1.0 GHz top passed at 29.8 um and the 1.2 GHz top missed at 39.0 um. In every case the
  nearest group stood within 22 to 28 um of every register, and the misses are single cells of
  a group that the legalizer moved into another gap between the partitions, up to 33 um from
  the rest of their group. The radius does not reach that cause.

On the 1.0 GHz top with 18 um the timing ECO's routing left five violations beside the APB
pins at the south edge, and the extraction of the final report stopped on them
(``RCX-0577 6 faults of the layout``). The ECO now routes again, up to three times, with the
wires of the nets in the remaining violations taken up.

Sign-off
--------

``make signoff`` on the working build, at commit 7fe56fe with the flow as then committed,
rebuilt the partition at the frozen outline and both tops on its views (4 threads each, side
by side), and ran the sign-off and own checks of each level. Sign-off's figures of each level
are recorded in ``runs/signoff.csv``.

===============================  ==========  =================  =====================
Figure (sign-off, worst of all)  Partition   Top, 1.0 GHz       Top, 1.2 GHz
===============================  ==========  =================  =====================
Verdict                          PASS (27)   PASS (29)          FAIL (28), clock slew
Setup slack                      +104.1 ps   +91.0 ps           +24.1 ps
Hold slack                       +10.6 ps    +9.5 ps            +10.0 ps
Power, workload (estimate)       2.20 mW     77.6 mW (goal 84)  82.1 mW
Static IR drop                   0.11%       1.20%              1.61%
Cells at synthesis               8,987       23,259             24,716
Die (um2)                        3,380.8     28,079.1           28,079.1
Coverage, lines and branches     100%, 100%  99.7%, 99.3%       99.5%, 99.0%
Mutants, all and control         28, 20      29, 17             27, 16
===============================  ==========  =================  =====================

The partition as ``gbx_port_fast``, the same layout at 0.833 ns, gave SIGNOFF PASS (27 passed)
with +4.1 ps of setup and +10.6 ps of hold. ``make signoff`` took 103 minutes and ended
``signoff: failed: fast-signoff gbx_top_meco-checks``.

The project's own checks on the 1.0 GHz top passed but for flat timing: the core reset into
``u_port3``'s reset pipeline misses its 800 ps bound by 31.3 ps at SS (``u_port2`` by 25.0 ps
and ``u_port1`` by 12.6 ps)::

    u_port3/u_core_reset_pipe.pipe_reg[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  764.94  796.26  -31.32 (VIOLATED)

The core reset reaches the partition's pin at 629.3 ps through three buffers at the top,
against the 600 ps that the partition's 185 ps leave. Clock trees across the hierarchy
(``core_clk`` 67.0 ps of skew and 444.2 ps of insertion at SS), the Gray pointers (301 ps,
129.8 ps of spread), the test clock gap (-13.8 to +14.9 ps at SS), SLVT (2.2%), the scan
shift through 25 chains, the four-state reset check with the ALARM read, the bank enables,
spare reach (29.8 um), the equivalence of the final netlist with the patched RTL, the power
table and the checks' bad inputs passed.

The 1.2 GHz top failed sign-off on clock slew alone::

    fail slew/func/SS: 3 pins over; worst clkbuf_leaf_4__07954_/A 0.4467 ns (at most 0.32)
    fail slew/func/TT: 80.218 ps (at most 60), u_core.u_window2.gen_entry[0].block_q[23]$_DFF_P_/CLK; 13 of 6689 pins over

The write windows of this grade gate the clock of each buffer entry, and the registers of
some entries now stand in two gaps between the partitions. The tree builder drives such a
gated clock from one root buffer, and that of ``u_core.u_window1.gen_entry[1]`` reaches leaf
buffers 67 um apart, at (58.8, 64.5) and (125.9, 34.8) um. The timing ECO repairs slew on
signal nets only, and no step buffers such a clock net yet. Its flat timing met at SS and TT,
the core reset into ``u_port3`` with +21.4 ps. Its own checks passed but for two: the ``core_clk`` skew across
the hierarchy, 191.7 ps at SS against 100 ps (insertion 584.8 ps), whose latest sink is behind
that same gated clock, and the spare reach (39.0 um, above). Trees of the rx clocks (11.4 ps),
the test clock gap (-3.7 to +14.9 ps at SS, +11.2 to +21.3 ps at FF), SLVT (7.0%), the scan
shift, the four-state reset check, the bank enables and the floorplan check passed.

What failed or was not checked
------------------------------

* The flat reset path of the 1.0 GHz top (above) and the 1.2 GHz top's spare reach (39.0 um) and clock slew stand in
  ``signoff/pending``. The first is the weakness that release 1.4 listed at +7.0 ps, now a
  miss: the partitions' views give the top no check that sees the path.
* These layouts were built on the working build, not in a clean clone, and ``make signoff``
  rewrote none of the partition's views first (its first step was stopped after the
  partition had been laid out again at the frozen outline, and the rest ran as the target
  runs them). No release run (``signoff run --release``) was made, and no hand-off was written.
* The bench's new parts were not run on the 1.2 GHz copy without the fix once folded into
  the twelve runs (they were, as runs of their own).
* CI passed 24 of 24 steps in a clean clone of commit 7fe56fe with an empty HOME.
