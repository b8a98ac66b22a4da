025 Release 1.3: skew alarm as a metal-only change on release 1.2's spares
==========================================================================

Release 1.3 (``gbx_top_meco``) adds ``ALARM`` bit 6, skew timeout. The RTL and testbench
changes are ``eco/skew_alarm/rtl.patch`` and ``tb.patch``, applied after releases 1.1's and
1.2's patches to a copy in ``build/gbx_top_meco/src``. The layout is release 1.2's final top
with 19 of its spare cells wired into the new logic, built by ``make gbx_top_meco-final`` in
five steps: nets found by function, their proof, the mapping onto free spares, the edit, and
routing of the changed nets alone. Sign-off's configuration is ``signoff/gbx_top_meco.toml``
on release 1.2's locked limits, with a frozen table against release 1.2's final top.

Figures below are from the working build unless a line names the clean rebuild of section
Clean rebuild, which gave the same layout.

Timeouts in release 1.2's bench
-------------------------------

A probe bound into the aligner (``tests/probes/skew_timeout_probe.sv``, ``make meco-probe``)
counted the cycles in which an attempt is abandoned with the timer at the limit and not
every port started: traffic 2, workload 1, skew_fast, skew_slow and skew_split 1 each,
rx_reset 4, core_reset 5, apb_reset 1, calendar 1, errors 5, lock_loss 9 and clock_stop 5.
None falls with a lock loss or a fault. The first attempt of every run times out, because the
latest port locks last and starts alone, so bit 6 is expected in every run, not only in
``lock_loss`` as the plan had assumed.

Nets found
----------

``scripts/meco_nets.py`` evaluates release 1.2's final netlist on 4,096 patterns of flop
values, biased so that each target takes both values often (skew count near 400, the
register file's address near 0x018, its state at DECODE), and lists every net whose
signature equals a target or its complement. ``scripts/meco_proof.py`` then writes the cone
of each candidate back to flop outputs as one module and the target's function over the same
flops as another, and the equivalence checker compares them output by output; a refuted
candidate is dropped and the job runs again (``make gbx_top_meco-proof``). Of 155 candidates,
95 were refuted in six rounds and the seventh passed. Most refuted ones were copies of the
reset that also hold an address decode, which the biased patterns never set against them.

=====================  ==========================================  ==========  ======  ==========================
Target                 Function over register values               Candidates  Proved  Net used
=====================  ==========================================  ==========  ======  ==========================
late                   ``skew_count == 400``                       3           3       ``net5865``
armed                  ``state == WAIT_START && !restart``         2           1       ``_09315_``
reset                  ``u_core_reset_pipe.pipe_reg[1]``           127         37      ``net4300``, and ``net5255``
                                                                                           and ``net5971`` inverted
write_data6            ``write_data[6]``                           5           5       ``_10800_``
write_alarm            DECODE, request, write, address 0x018       2           2       ``net3996``
decode_mapped          DECODE, local space, index not 7            4           4       ``_09575_``
request                ``u_req_sync.sync_reg[1]``                  3           3       ``net2112``
index6_low             address bits 5 to 2 at 0110                 1           1       ``_09627_``
address67_zero         address bits 7 and 6 at 0                   4           4       ``net4845``
load_alarm (pairs)     DECODE, request, address 0x018              4 pairs     0       none
=====================  ==========================================  ==========  ======  ==========================

No net carries ``&started``, the state decode alone or the read-data load of ``ALARM``. The
started bits come from the four window flops' outputs, and the load is rebuilt from the proved
parts of the decode. The full-compare rule of the plan holds, since every target above is
proved for all flop values, not the reachable ones.

Cone by spare type
------------------

The pulse's flop takes ``!(reset & armed & late & !(&started))`` so that its QN is the pulse,
and the sticky flop ``!(reset & (pulse | (bit & !clear)))`` so that its QN is the bit. The read
term is ``read6_d = D_old | (load & bit)`` at read data flop 6, where ``load`` also carries the
reset, since read data holds in core reset.

===================  ======  =====  =====  ====  ====  ====  ====  =================
Channel              INVx2   NAND2  NOR2   AO22  OA22  BUF   SDFH  free groups there
===================  ======  =====  =====  ====  ====  ====  ====  =================
aligner (gap 1-2)    0       1      2      1     1     0     1     6
W, at the gap        0       0      0      0     0     1     0     1
M3                   1       3      2      2     2     0     1     5
M3, north part       0       0      0      0     0     1     0     3
===================  ======  =====  =====  ====  ====  ====  ====  =================

The cone is 19 cells (15 gates, two buffers, two flops), against 5 or 6 free cells of each
type in each channel, so it fits at the first count.

Spares used
-----------

``scripts/meco_plan.py`` places each cell on the free spare of its type in its channel with
the least Manhattan distance to the pins it connects to (an existing net at its nearest pin),
in four rounds, and skips a spare whose use would leave a register more than 30 um from a free
cell of that type. Table from ``build/gbx_top_meco/plan.txt``:

=============  ==================  =======  ===================================
Cell           Spare               Place    Inputs
=============  ==================  =======  ===================================
started01      spare29_nor2x1      67, 63   QN of window 0 and 1 ``started``
started23      spare30_nor2x1      91, 63   QN of window 2 and 3 ``started``
armed_late     spare29_nand2x2     71, 64   armed, late
pulse_keep     spare29_ao22x1      72, 64   started01, started23, armed_late twice
pulse_next     spare29_oa22x2      72, 64   pulse_keep, reset inverted, twice each
pulse          spare31_flop        105, 64  pulse_next
pulse_west     spare28_bufx2       125, 64  pulse
pulse_east     spare27_bufx2       197, 61  pulse_west
clear          spare1_ao22x1       196, 5   write_alarm, write_data6, tie, tie
bit            spare1_invx2        196, 5   sticky
keep           spare1_nor2x1       196, 5   bit, clear
hold           spare1_oa22x2       197, 5   pulse_east, keep, twice each
next           spare1_nand2x2      195, 5   reset, hold
sticky         spare1_flop         197, 5   next
access         spare20_nand2x2     195, 41  decode_mapped, request
index          spare27_nand2x2     196, 61  index6_low, address67_zero
either         spare20_oa22x2      196, 41  access, index, twice each
load           spare7_nor2x1       196, 23  either, reset inverted
read           spare7_ao22x1       196, 23  D_old twice, load, sticky
=============  ==================  =======  ===================================

Read data flop 6's D moves from ``_09970_`` to ``read``. The pulse flop joins the core_clk
link from ``u_core.u_schedule.offer[10]`` to ``offer[2]`` (35 um longer) and the sticky flop
the link from ``u_core.u_reader.checked_block[67]`` to ``u_regs.write_data[9]``, each by its
scan input on the link's net, its scan enable on the first flop's, and the second flop's scan
input on its own output. Chain 16 grows from 744 to 745 flops and chain 18 from 745 to 746,
and each now inverts where it kept polarity before (the trace counts 21,112 flops in chains,
53 free spare flops held out by name).

Reach after the change, free cells only (``make gbx_top_meco-spares``): INVx2 23.2,
NAND2x2 26.0, NOR2x1 23.8, AO22x1 26.5, OA22x2 26.0, BUFx2 28.6, SDFHx1 22.7 um, at most
30. 366 of the 385 spare gates and flops stay free.

Routing
-------

The edit (``flow/gbx_top_meco/edit.tcl``) connects the pins and clears the wiring of every
changed net. A scratch session read from the edited DEF (``flow/gbx_top_meco/route.tcl``)
turns every other signal net into a special net with its wires as special shapes (36,794
nets, 874,786 shapes), routes the changed nets on M2 to M7 only, and the changed nets' new
wiring is spliced into the edited DEF (``scripts/meco_splice.py``). The first attempt ended
with five markers beside the AO22 of group 29, on one held net (``_18670_``), which the second
attempt freed and routed clean. 48 nets were rerouted: the 47 of the plan and that one.

=================================  =========================================================
Mask                               Change
=================================  =========================================================
base layers, fill                  none (frozen check: 0 cells added, removed, resized, moved)
M1                                 none (no wire of the change on M1)
M2 to M7, V1 to V6                 the wiring of the 48 rerouted nets
M8, M9, V7, V8                     none (frozen)
=================================  =========================================================

The picture ``doc/images/gbx_top_meco_changes.png`` shows the spares in red, the used ones in
green and the rerouted nets' wires in blue, beside release 1.2's ``gbx_top_lp_changes.png``.

New paths
---------

Worst setup and hold slack into the new flops' D and SI pins, read data flop 6 and the two
stitched scan inputs, flat on sign-off's extraction (``make -f tools/checks.mk new-paths
CHECK_TOP=gbx_top_meco``):

=====  ======  ====================  =========
Mode   Corner  Setup (ps)            Hold (ps)
=====  ======  ====================  =========
func   SS      +72.2 (read data 6)   +93.1
func   TT      +336.4                +57.0
func   FF      +481.2                +35.1
shift  SS      +9027.2               +93.1
shift  TT      +9291.4               +57.0
shift  FF      +9436.2               +35.1
=====  ======  ====================  =========

Read data flop 6 is the top's worst setup endpoint at SS now: the read mux's old path plus
the AO22 and 13 um of wire each way to group 7. No spare buffer was needed for hold.

What failed on the way
----------------------

* A first mapping took the read-data load from a pair of nets that matched by signature.
  Sign-off's equiv and rtl checks failed on ``u_regs.read_data[6]``, and the bench at gate
  level read bit 6 at ``ALIGN_LOSS``. The proof step was added, which refuted that pair.
* The pulse's flop drove the 130 um path across columns C0 to C4 alone: 0.525 ns of slew at
  SS against 0.32. Two spare buffers now split it.
* The rebuilt load left core reset out, and sign-off's checks failed on read data flop 6
  again, since read data holds in reset. The load now carries the inverted reset.
* With the second NOR2 in group 34, the free NOR2 reach rose to 33.6 um for 34 register and
  type pairs. The mapping now skips a spare that would do that, and took group 30.
* Every layout needed a second routing attempt that frees one held net beside the group 29
  AO22.
* The project's own equivalence of the final netlist with the patched RTL ended undecided in
  every set-up tried, each within its 900 s budget: with release 1.2's synthesis hints (no
  relation found, 52 golden registers unknown), with release 1.3's own synthesis hints, with
  none, and with the two spare flops renamed to their registers. A strict, paired comparison
  was refused, because the clock muxes make the controls not plain. Sign-off's equiv and rtl
  checks prove the same netlist, register by register, against the synthesized patched RTL
  and the RTL. The miss was listed here; run 026 closes it with two proofs through the
  patched RTL's synthesis.

Before and after
----------------

==============================  ==================  ==================
Figure                          Release 1.2         Release 1.3
==============================  ==================  ==================
setup slack, worst (SS)         +129.4 ps           +78.6 ps
hold slack, worst (FF)          +10.1 ps            +10.1 ps
power, workload                 77.74 mW            77.75 mW
wire length                     451,312 um          451,851 um
cells, placed                   35,329              35,329
cells added, removed, moved     (new top)           0, 0, 0
rerouted nets                   (new top)           48 (goal at most 50)
free spare cells                385                 366
free spare reach, worst type    28.6 um             28.6 um
scan flops in chains            21,110              21,112
IR drop                         1.20%               1.20%
DRC                             0                   0
==============================  ==================  ==================

Clean rebuild
-------------

``make signoff`` in a clean clone of commit b462691, with an empty HOME and 8 threads (104
minutes, with CI beside it for 13),
rebuilt and signed off every release in turn: SIGNOFF PASS for ``gbx_port`` (27 passed),
``gbx_top`` (29), ``gbx_top_eco`` (30), ``gbx_top_lp`` (30) and ``gbx_top_meco`` (30), with
RELEASE LAYOUTS PASS for releases 1.0, 1.1 and 1.2 (``runs/release-1.2.sha256`` from the
clean rebuild of commit 07ef13b). Release 1.3's final DEF and netlist came out byte for byte
as in the working build. ``signoff run --release`` for ``gbx_top_meco`` then ran in the same
clone with its own output folder and gave SIGNOFF PASS, 31 passed, record 17 of 17
(``runs/signoff-excerpts.rst``). ``make handoff`` there gave HANDOFF VIEWS PASS for all five
levels; release 1.3's LEF is release 1.2's pin for pin, in another pin order.

The project's own equivalence of release 1.3 (``make gbx_top_meco-equivalence``) ends
undecided there as in the working build, so that step of ``make signoff`` fails, as listed
under What failed on the way (closed in run 026). CI (``.ci/run`` in a clean clone of the same commit, empty
HOME): 24 passed, 0 failed, 13 minutes.
