031 Release 1.5: OMF transitions marked before they move the count, the 1.2 GHz top closed
==========================================================================================

Release 1.5's repair of the one-frame slip restarted a port's frame count at once at an OMF
fall one frame early or late. A single OMF error at frame 31 or frame 0 did the same, with a
good CRC-16 or a failing one: the multiframe start moved, the alignment dropped, and at R = 1
with that port's start coming last the group could realign one frame off and send words that
paired blocks of two frames. This run mends the partition, lays it and both tops out again,
and closes the 1.2 GHz top, which run 030 left open on signal slew, one port register's clock
skew and its own checks of ``core_clk`` skew and flat shift hold.

Marked transitions
------------------

In multiframe lock the OMF fall belongs at frame 0 and the rise at frame 16. The overhead
locator now keeps a two-bit mark between transitions (``shift`` in ``gbx_oh_step`` and
``gbx_oh_locator``): a transition one frame early (where the count expects frame 31 or 15) or
one frame late (frame 1 or 17) is marked, and the next transition, 16 frames later, sets the
count to its own frame when it comes one frame off the same way and clears the mark
otherwise. A slip of one or 31 frames moves every transition, so the count follows at the
second transition after the slip and the drop comes 16 to 48 frames after the slip. A single
OMF error moves one transition only and never moves the count. A transition after a frame
whose block 1 was missed clears a mark without marking; the partition bench's model was
first written to keep the mark there, and was brought to the RTL and the specification once
that difference was found on a probe that slipped a port with block 1 missing before the
second transition (0x04 read 17 against the model's 16). No bench case drives that corner.

The new parts of the benches, written from the specification, on release 1.5's RTL and on
the mended one (the top's ``errors`` run, the partition's ``lock_loss`` run):

==========================  ===============================================================  =======
Case                        Release 1.5's RTL                                                Mended
==========================  ===============================================================  =======
frame 31, good CRC-16       top: realigns one frame off, 42 words on output 1 pair port 2's  pass
                            blocks with port 3's of the next frame, ``ALIGN_LOSS`` 2;
                            partition: ``mfs`` at frame 31, 0x04 + 3
frame 0, good CRC-16        top: drop, outputs idle about a multiframe (rate 0.39 words a    pass
                            ns), ``ALIGN_LOSS`` 1; partition: ``mfs`` at frame 1
frame 31, failing CRC-16    as with a good CRC-16                                            pass
frame 0, failing CRC-16     as with a good CRC-16                                            pass
frames 15 and 16            partition only; pass, since release 1.5 reacted to falls alone   pass
==========================  ===============================================================  =======

The top's parts run at R = 1 with port 2 starting 97 to 99 ns after port 0, under one frame
(112.6 ns), check every word for 40 frames, and pass at 0.833 ns on the 1.2 GHz copy too. The
slip parts now require the drop 16 to 48 frames after the slip (2.9 and 3.1 us in the top's
``lock_loss``). All twelve runs of each bench pass on the mended RTL in both simulators.

The 1.2 GHz top's clock gates
-----------------------------

Run 030 split the long nets behind the write window entries' clock gates after the tree, one
buffer stage more in each far part, which mended their slew but left their registers late.
Read on run 030's layout, the latest ``core_clk`` sink sat behind ``u_window2`` entry 6: its
ICGx1 took 63 ps, the gated tree's root 55 ps, the split's buffer 84 ps and the leaf 35 ps,
240 ps in all after the gate's clock pin, against about 110 ps on the 1.0 GHz top. The entries'
74 registers spread over 143 to 259 um (x and y added) along the gaps between the partitions
and the port strip, down to x = 0.1 um, while on the 1.0 GHz top they start at x = 15 um.

The tree step of the 1.2 GHz top now copies each entry's gate before the tree
(``flow/gbx_top_lp/gate_copies.tcl``): the registers are split at the median of the longer side
until no part spans more than 40 um, each far part gets a copy of the gate on the same inputs
at its centre, and gate and copies become ICGx4. The tree builder then taps each copy where
its short tree's delay is balanced, and the trunk split is no longer set. From run 030's
placement of this top (run 030's partition):

============================  ====================  ==============================
Tree step                     ``core_clk`` spread   Global route, first overflow
============================  ====================  ==============================
Run 030 (trunk split)         146 ps (349-495)      6,996
Copies within 60 um, ICGx1    138 ps (377-515)      not run
Copies within 40 um, ICGx4    83 ps (327-410)       3,617; routed clean
============================  ====================  ==============================

The spread is the tree step's own estimate at placement, at the slow corner, without the
partitions' inside. With 60 um parts a copy's ICGx1 drove the leaf copies that the split after
the tree hung on its output and took 104 ps at 206 ps of slew.

The final layouts carry 319 copies on the 1.2 GHz top and 290 on the 1.0 GHz top. The 1.0 GHz
top was first laid out again without copies, as in run 030, on the final partition: its
sign-off put two window registers 53.3 ps from the mean of ``core_clk``'s port registers at SS
(at most 50; run 030's layout had passed), so it takes the copies too, from the same step
(``flow/gbx_top_lp/gate_copies.tcl``, run wherever a level sets ``CLOCK_GATE_COPY_PATTERN``).

The equivalence check of the final netlist with the patched RTL found no relation between the
registers with the copies in place (507 registers without a partner), also with clock gates
taken as enables. The netlist export now merges each copy into its original, once it has found
the copy the same cell on the same inputs through buffers and inverters of the same parity,
and the check then passed. ``make gate-copy-case`` moves one copy's enable to the test enable's net, and the
merge refuses it.

Slew after the ECO's last routing
---------------------------------

Run 030's open slew was on a scan net from a window register's ``QN`` that the ECO's last
routing took from 68.5 to 87.4 um round other wires after its slew had been checked. The ECO
now closes the route first and extracts and repairs the routed wires after every routing, up
to three rounds, until a round changes nothing.

The partition's scan enable
---------------------------

The partition's first layout of the mended RTL failed sign-off's slew at SS and TT: an INVx1
that placement's repair put on a scan enable branch drove 17 pins over 92 um of wire, 0.497 ns
at SS on sign-off's extraction. The tree step's repair, with the case analysis lifted, read
0.2 ns there on the placement estimate. The partition now repairs the scan enable tree again
on the global route (``SCAN_ENABLE_REPAIR_AFTER_GRT``, as at the top); from the same placement
no pin was over the limit on the router's extraction, at the same slack.

Sign-off
--------

The partition was laid out at commit f8edd1b, the 1.2 GHz top on it at the same commit, and
the 1.0 GHz top at commit 063d234, all on 4 threads on the working build; stages whose inputs
had not changed since an earlier run of this record were not run again. Each level was then
signed off by a whole run of ``signoff run`` with ``--record``, one at a time, the partition's
from ``make signoff`` and the 1.2 GHz grade's from ``make fast-signoff`` at commit a3203aa,
and the 1.0 GHz top's at commit 13f31db, followed by each top's own checks.

===============================  ==============  ============  ==================  =================
Figure (sign-off, worst of all)  ``gbx_port``    at 0.833 ns   Top, 1.0 GHz        Top, 1.2 GHz
===============================  ==============  ============  ==================  =================
Verdict                          PASS (27)       PASS (27)     PASS (29)           PASS (30)
Setup slack                      +105.8 ps       +5.8 ps       +79.3 ps            +43.6 ps
Hold slack                       +13.1 ps        +13.1 ps      +9.7 ps             +10.2 ps
Power, workload (estimate)       2.20 mW         2.29 mW       79.5 mW             82.0 mW
Static IR drop                   0.13%           0.15%         1.24%               1.66%
Clock slew at register pins, TT  28.8 ps         28.8 ps       59.8 ps             43.0 ps
Coverage, lines and branches     100%, 100%      100%, 100%    99.7%, 99.3%        99.5%, 99.0%
Mutants, all and control         28, 20          27, 20        29, 15              27, 14
===============================  ==============  ============  ==================  =================

The timing ECO ended at +28.1 ps of setup on the router's extraction on the 1.2 GHz top and
+66.3 ps on the 1.0 GHz top; its slew check on the routed wires found nothing to mend after
the first routing on either top.

The 1.2 GHz top's own checks passed for flat timing in both modes at SS, TT and FF (setup
+43.1 ps at SS, hold +10.2 ps at FF; the core reset into ``u_port3``'s reset pipeline +161.6
ps at SS), the ``core_clk`` tree across the hierarchy (96.2 ps of skew and 445.1 ps of
insertion at SS; run 030: 190.2 and 575.2), the test clock gap (-5.4 to +16.5 ps at SS, +9.9
to +21.7 ps at FF), SLVT (3.5%), the scan shift, the four-state check, the bank enables, the
floorplan, spares (18.5 um), the power table (82.02 mW), the take probe and the bench's bad
copies. Two failed in that run. The flat check of port register skew puts ``u_port2`` and
``u_port3`` 50.2 ps from the top flops that take their words at SS (at most 50; 30.7 ps at
TT), on ``u_window2.word[82]`` and ``u_window3.word[2]``, the grade's boundary registers; it
stands in ``signoff/pending``. The equivalence check stopped in the merge of the clock gate
copies, which refused a copy whose enable ran through an inverter, a buffer and an inverter;
with the merge mended (commit 13f31db) it merged 319 copies and passed, and
``gate-copy-case`` still refused its bad input.

The 1.0 GHz top's own checks passed for flat timing in both modes at SS and FF (setup +77.8
ps at SS, hold +10.6 ps at FF; the core reset into ``u_port3``'s reset pipeline +122.5 ps at
SS), the ``core_clk`` tree across the hierarchy (91.0 ps of skew and 461.6 ps of insertion at
SS; run 030: 45.4 and 420.4), the test clock gap (-18.8 to +20.8 ps at SS, -2.2 to +22.4 ps at
FF), SLVT (3.6%), the scan shift, the four-state check, the bank enables, the floorplan,
spares (15.9 um), the equivalence with its 290 copies merged, the power table (79.47 mW) and
the checks' and bench's bad inputs. The flat check of port register skew failed at FF: the
registers of ``u_window2`` and ``u_window3`` entry 6 that take the words of ``u_port2`` and
``u_port3`` come 50.7 and 50.8 ps after them (at most 50; at SS the worst is 44.7 ps), and it
stands in ``signoff/pending``. Its clock slew at register pins at TT, 59.8 ps against 60, has
almost no margin left.

The continuous integration script (``bash .ci/run`` with ``CI=true`` and an empty ``HOME``, in
a fresh clone) passed 24 of 24 steps at commit 09495fe, the last commit before this record's
changes to documents alone.

Not done
--------

* The layouts were built on the working build, not in a clean clone, and no release run
  (``signoff run --release``) or hand-off of release 1.5 was made.
* The top's mutant check of the 1.2 GHz grade leaves, among others, two mutants of the new
  marks in ``gbx_oh_step`` (the early fall's frame compare stuck at 1 in one port, the mark
  outside multiframe lock stuck at late in another) and three of the status handshake's
  repair (``stat_req_seen`` loaded inverted, ``stat_req`` stuck at 0 in the tag's toggle,
  the FETCH compare of the read address's load). Tests that catch the first two on a copy of
  the RTL with the change made by hand (a slip of 31 frames in the second half of a
  multiframe, and a wrong OMF at frame 16 right after multiframe lock) were written but not
  run two-state or at 0.833 ns on the 1.2 GHz copy, and are not in the testbench.
* No bench case drives a transition after a frame whose block 1 was missed.
