=========================
Verbena-GBX specification
=========================

Verbena-GBX is the receive gearbox that turns four 50G FlexE instances into two 100G
instances for the FlexE demux. Each 50G instance comes from a separate 50GBASE-R PCS
receiver, on the clock recovered by that receiver, as two 66b blocks per rx cycle. We find
the overhead of every instance, align the four instances on their multiframe start, keep
their data blocks in a shared block store and read all four out in lockstep. Instances 0 and
1 form 100G instance 0 (output 0), and instances 2 and 3 form 100G instance 1 (output 1).
The 100G overhead is rebuilt with a new CRC. The chip carries eight of these gearboxes.

The four ports belong to one far-end FlexE group, so their block rates are equal on average
while their phases and recovered clocks are unrelated. Every block that comes in goes out,
and the gearbox never adds or drops a block in normal operation, so it needs no rate
adaptation.

The design is in ASAP7 at 1.0 GHz. One port partition is hardened and placed four times, and
the top level holds the store (sixteen SRAM macros), the aligner, the output logic and the
registers.

Design overview
===============

::

   pcs0 --> u_port0 --eb--+                                    +--> out0 (ports 0, 1)
   pcs1 --> u_port1 --eb--+--> write   --> block --> reader --+
   pcs2 --> u_port2 --eb--+    windows     store     and OH    +--> out1 (ports 2, 3)
   pcs3 --> u_port3 --eb--+    (x4)        (8 banks) rebuild
                     aligner, bank schedule, register file, APB bridge

A port partition (``gbx_port``) finds the overhead of its instance, checks it, removes it
and passes the data blocks through an elastic buffer into the core clock. The core
(``gbx_core``) aligns the four streams, writes their blocks into eight banks and reads block
``i`` of all four instances together. The reader puts out ``[A_i, B_i]`` on each output and
inserts the rebuilt 100G overhead where the 50G instances had theirs. An APB bridge on
``apb_clk`` hands every register access to the register file on ``core_clk``.

=========  ============  ===========================================  ===================
Level      Module        Instances                                    Planned cells
=========  ============  ===========================================  ===================
partition  ``gbx_port``  ``u_port0`` to ``u_port3``                   19,000 each
top        ``gbx_top``   one, with ``u_core``, ``u_regs``, ``u_apb``  17,000 of its own
=========  ============  ===========================================  ===================

The planned cell counts were estimates. The first synthesis gave 8,701 cells for the
partition at an elastic buffer depth of 14 (7,594 at a depth of 8), so the partition is less
than half its estimate, and we take depth 14 as the one nearest the plan. The top's own logic
came to 22,599 cells, a third over its estimate, mostly in the write windows' staging
entries, the two crossbars and the register file's calendar and PHY-map storage. Neither
level was padded or cut to meet its estimate. The planned size is therefore about 8,700
cells for each partition and 22,600 for the top's own logic, about 57,000 in all before the
clock trees and repair. The outline in the section on the floorplan is derived from these
synthesized areas.

Clocks and resets
=================

==========================  ==================  =====================  ==========================================
Clock (top / partition)     Period              Source                 Clocks
==========================  ==================  =====================  ==========================================
``rx_clk_N`` / ``rx_clk``   2.56 ns, ±100 ppm   recovered by each PHY  the rx side of partition N
``core_clk``                1.0 ns              chip PLL               the core side of every partition, the top
                                                                       data path, the registers and all SRAMs
``apb_clk``                 10 ns               chip                   the APB bridge only
``test_clk``                10 ns               tester                 every domain, in ``shift`` only
==========================  ==================  =====================  ==========================================

The rx clocks are asynchronous to each other and to ``core_clk``, and ``apb_clk`` is
asynchronous to all of them.

In release 1.2 the SRAMs take ``core_clk`` through one clock gate a bank (section Block
store), and the spare flops of its layout are ``core_clk`` sinks with tied inputs.

Each clock root has a clock mux (wrapper ``clock_mux``) at the top beside its port, which
selects ``test_clk`` when ``test_mode`` is 1. In ``shift`` a partition sees ``test_clk`` on
both of its clock ports. Its constraints name the clock at ``core_clk`` ``test_clk`` and the
one at ``rx_clk`` ``test_clk_rx``, with the same edges, so that the paths between the two
pins carry the test clock budget given under Budgets. In the layout the rx clock mux takes
its test input from the core tree, so the test clock reaches both pins of a partition along
one branch (see Budgets). The netlist keeps the function of the RTL, since the core tree
carries ``test_clk`` whenever the rx mux selects it.

Reset synchronizers
-------------------

The resets are ``rx_rst_n_N``, ``core_rst_n`` and ``apb_rst_n``, active low. Each is
asserted asynchronously and released through a four-stage reset synchronizer
(``reset_sync``) in every domain that uses it, so a partition synchronizes its own
``rx_rst_n`` and ``core_rst_n``. Behind each synchronizer two plain flops (``reset_pipe``,
no asynchronous reset) give the domain its synchronous reset, and every other flop in that
domain resets from it. ASAP7's scan flop has no asynchronous reset, and the two flops keep a
reset that falls in the middle of a cycle away from live logic (an APB write as
``apb_rst_n`` falls would otherwise load a request with half of its address reset).

As a result a domain's logic is reset on the third clock edge after its reset port falls and
runs again from the seventh edge after the port rises. The synchronizer's own output falls
at once, without a clock, and rises on the fourth edge. In ``test_mode`` the synchronizer
passes the reset port straight through.

Elastic buffer hold
-------------------

Each side of an elastic buffer has a hold, which is the direct output of a reset
synchronizer on that side's clock. Its input is low while either ``rx_rst_n`` or
``core_rst_n`` is low, so either reset asserts both holds at once, and each side is released
only by the clock of that side. After its synchronizer releases, a side stays held until it
has seen the other side's hold low (brought across by a synchronizer) and then the other
side's Gray pointer at its reset code. The pointers themselves are reset by the synchronous
reset on the third edge after the reset falls, and the hold releases no earlier than the
fourth edge after it rises, so even a pulse shorter than a cycle resets the pointers first.
A reset pulse of any length, or a reset while the other clock is stopped, therefore never
releases one side against a moving or stale pointer.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Its own domain
     - What the other domains see
   * - ``rx_rst_n_N``
     - Port N loses lock and clears its counters and extracted overhead. PCS words are
       dropped, and status requests are not answered.
     - The core side of its elastic buffer is held empty and ``port_locked`` falls. The
       aligner drops alignment and both outputs go idle within 10 ns of the fall of
       ``rx_rst_n_N``. Alignment starts again once all four ports are locked.
   * - ``core_rst_n``
     - The aligner, store pointers, register file and outputs reset, and the outputs are
       idle. ``port_enable`` resets to 0 and ``OH_REPEAT`` to 1023.
     - Every elastic buffer stops writing and empties. Every port drops lock because it is
       disabled, and counts no error for it. APB transfers end with ``apb_pslverr`` and no
       effect until the core is out of reset.
   * - ``apb_rst_n``
     - The bridge resets and ``apb_pready`` is low.
     - An access that had already reached the register file completes at most once, and its
       answer is dropped. The core keeps running.

No interface accepts a transfer while the logic behind it is in reset. The bridge holds
``apb_pready`` low during an APB reset and answers with ``apb_pslverr`` during a core reset,
a partition in rx reset answers no status request, and a held buffer shows no word.

After a core reset, software must write the registers again and enable the ports. After an
rx or APB reset nothing needs to be done.

Data path
=========

Port partition
--------------

On ``rx_clk`` a partition holds the input register (two blocks and ``pcs_valid``), the
overhead locator (frame lock, multiframe lock and the position of every block), the CRC-16
check over overhead blocks 1 to 3, the extraction of calendars A and B, the PHY map and the
group and instance numbers, the error counters and the status responder. Overhead blocks end
here. Data blocks enter the elastic buffer with their calendar slot (0 to 9), a flag on the
first data block after each multiframe start, and the overhead information of the block that
was removed in front of them.

Multiframe lock goes to the top as ``port_locked`` through a synchronizer onto
``core_clk``. It is held low while the core side of the buffer is held. Each port keeps its
own copy of R on ``rx_clk``, which it loads from ``oh_repeat`` only while its synchronized
``port_enable`` is low. While ``port_enable`` is low the locator is also held in search,
takes no block 1 as a candidate, and nothing enters the buffer.

Elastic buffer
--------------

The buffer holds ``EB_DEPTH`` rx words of 152 bits (14, planned 12, range 8 to 14, even values
only because a cyclic Gray sequence has an even length). The write side is on ``rx_clk``.
The pointers cross in Gray code through two-flop synchronizers, and the read side and its
output register are on ``core_clk``. The top takes a word with a one-cycle ``eb_ready``
pulse, at most every other cycle, which gives 0.5 words per core cycle against 0.39 needed.

Deskew aligner
--------------

The aligner waits until all four ports report ``port_locked``. At the next multiframe start
of each port, that port's first data block takes row 0, slot 0, and later blocks follow as
index ``i = 10 × row + slot``, with rows counted modulo 48. The reader takes R from
``OH_REPEAT`` at this point.

If the last port starts more than 400 core cycles after the first (300 ns of skew and
margin), the aligner gives up, discards what it has and tries again at the next multiframe.
From release 1.3 each such timeout gives one registered pulse, ``skew_timeout``, in the cycle
after the abandon. The condition is the timer at the limit with not every port started, in
the armed state and outside the restart cycle, whatever else happens in that cycle, so an
attempt that ends by a lock loss or a fault at the limit still counts. The register file keeps
it as ``ALARM`` bit 6.
Once aligned, it drops alignment when any of these happens:

* a ``port_locked`` falls
* a port's next multiframe start does not come exactly 256 R rows after its previous one
* a port runs 480 blocks ahead of the reader, so that its next block would overwrite one
  not yet read

The second rule counts rows, not the index modulo 480. An index check alone would pass a
change of R by a multiple of three, since 2560 R blocks modulo 480 takes only the values 0,
160 and 320. The third rule counts the data blocks that a port's write window has taken and
the reader has not yet issued, and a window takes every word that its partition offers. At the
PCS pins, in data blocks, the rule therefore acts at a lead of 481 + h1 - h2 - r, where h1 and
h2 are the earliest and the latest port's blocks between their pins and their windows (0 to
36: two in each of the partition's three registers, 30 in the elastic buffer and its output
register, and two more at 1.2 GHz in the top's boundary register) and r is the latest port's
blocks in its window not yet issued (0 to 11). That is a lead of 434 to 518 data blocks (432
to 520 at 1.2 GHz), so a lead under 480 can drop. With both ports running, h1, h2 and r are
each about 9, so the rule acts near 472 data blocks, about 519 blocks at the pins at R = 1.

Block store
-----------

The store has eight banks of two ``fakeram7_256x34`` macros, behind the wrapper
``sram_256x34``. A word holds one 66b block and two even parity bits. The low macro holds
block bits 32 to 0 in bits 32 to 0 and their parity in bit 33, and the high macro holds
block bits 65 to 33 and their parity the same way.

Instance ``p`` keeps block ``i`` (0 to 479) in bank ``(i + 2p) mod 8`` at word
``64p + floor(i / 8)``. Each instance owns 60 of the 64 words of every bank, 480 blocks,
which is 614 ns at the port's block rate. We take 48 rows rather than the 51 that would fill
64 words, so that the ring is a multiple of eight blocks and any eight consecutive indices
fall in eight different banks, across the wrap too.

For example, row 23, slot 7 is index 237, and floor(237 / 8) is 29:

=========  ====  =====
Instance   Bank  Word
=========  ====  =====
0          5     29
1          7     93
2          1     157
3          3     221
=========  ====  =====

The four blocks of one index are in four different banks of one parity (the parity of
``i``), which is what the bank schedule relies on.

Bank clock gates (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (top ``gbx_top_lp``) clocks each bank's two macros through a clock gate of its
own, instance ``u_bankB_gate`` of the wrapper ``clock_gate`` in the block store. The gate is
open in exactly the cycles in which the bank's ``ce`` pin is high: a macro's clock pin rises
at a rising edge of ``core_clk`` if and only if the bank's ``ce`` is high at that edge, and
is otherwise held low. Its ``test_enable`` is ``test_mode``, so in ``shift`` every gate passes the
clock, as the write windows' staging gates do. The macros' ``ce``, ``we``, address and data
pins keep their release 1.1 logic, and every port, register and cycle at the ports stays as
in release 1.1; only the number of clock edges at the macro pins changes.

The enable is the bank's ``ce`` net itself (``bank_write | read_enable``). The gate's clock
pin sees the edge about 110 ps before the macro pins at SS (the gate and the clock buffer
behind it) and its setup is about 20 ps longer than the macro's, so its enable needs about
130 ps more than the macros' ``ce`` pin. Release 1.1's worst setup slack at a ``ce`` pin at
SS was +224.5 ps (bank 1; the other banks +225.0 to +419.2 ps, make -f tools/checks.mk
bank-enable-slack on release 1.1's sign-off extraction), which leaves about 95 ps over those
130 ps. An enable computed a cycle early from registered state and registered beside the
gate was therefore not needed.

A bank is busy in about 71% of the workload's cycles (78% at ``OH_REPEAT`` 1023) and idle
while alignment is lost, so the macros' clock-pin energy of the idle cycles is saved; the
power figures rest on the SRAM's typical view and are estimates.

In simulation the bench's SRAM model no longer sees every core clock edge, so its read and
write phase is taken from a count of core cycles that the bench steps on every rising edge
of ``core_clk``, not from its own clock pin. A check in the model holds that each macro sees
a clock edge in exactly the core cycles with its ``ce`` high.

Bank schedule
-------------

The schedule is defined at the SRAM pins. A free-running counter ``t`` (modulo 8) counts the
cycles in which addresses and write enables are on the pins, for reads and writes alike. In
pin cycle ``t`` the read side owns the four banks with ``b ≡ t (mod 2)``, and port ``p`` is
offered bank ``((t + 1) mod 2) + 2 × ((p + floor(t / 2)) mod 4)``.

===  ==============  ======  ======  ======  ======
t    Read banks      Port 0  Port 1  Port 2  Port 3
===  ==============  ======  ======  ======  ======
0    0, 2, 4, 6      1       3       5       7
1    1, 3, 5, 7      0       2       4       6
2    0, 2, 4, 6      3       5       7       1
3    1, 3, 5, 7      2       4       6       0
4    0, 2, 4, 6      5       7       1       3
5    1, 3, 5, 7      4       6       0       2
6    0, 2, 4, 6      7       1       3       5
7    1, 3, 5, 7      6       0       2       4
===  ==============  ======  ======  ======  ======

Reads and writes never share a bank, no bank is offered to two ports, and every port is
offered all eight banks in every eight cycles. The reader puts index ``i`` on the pins only
in a pin cycle with ``t ≡ i (mod 2)``. Because the read address is registered at the banks,
it issues the index one cycle ahead of that pin cycle. Each port stages up to eight blocks
and writes the one whose bank is on offer, so a staged block waits at most eight cycles.
Capacity is one write per port per cycle and one index (four blocks) per cycle, against
0.78 of each needed.

Write stage
-----------

From the staged row and slot to bank, word, write enable, crossbar and SRAM pins is one core
cycle with no register in between, so a write is on the pins in the cycle of its offer. This
is the critical path of the block, and its budget is derived in the section on budgets.

Read path
---------

The reader reads index ``i`` once all four ports have written it. The path has four
registers after the read address register: the SRAM output register, the read crossbar (eight
banks to four lanes), the parity check and the output mux (data, overhead or pad). That is
four cycles from the read address register to the output port, against six allowed.

A block whose parity fails in either macro is replaced by the error control block, and the
parity error counter of its bank counts one.

Overhead rebuild
----------------

Output ``j`` carries words ``[A_i, B_i]``, where A is port ``2j`` in bits 65 to 0 and B is
port ``2j + 1`` in bits 131 to 66. Starting at alignment, and after every R rows, both outputs
put out one ``[OH, PAD]`` word: the 100G overhead block where instance A had its overhead
block, and a pad block where B had its. So each output carries one overhead word and then
``10R`` data words, which is ``2 × (10R + 1)`` blocks, the same as its two inputs. 100G
calendar slot ``2k`` is slot ``k`` of A, and ``2k + 1`` is slot ``k`` of B.

``outj_frame_start`` marks the word with 100G overhead block 1 of each frame, and the first
word after alignment is such a word. One rebuild is placed per output (``gbx_oh_rebuild``).
The content of the 100G overhead and its C, CR and CA bits are given below.

Overhead format and lock
========================

Our overhead follows the frame and multiframe structure and the fields of the FlexE overhead
in the Optical Internetworking Forum's Flex Ethernet Implementation Agreement (the edition
that covers 50GBASE-R PHYs), in its section on the FlexE overhead. The bit positions below
are the ones this design uses and its tests check. There is no management channel.

Blocks
------

A block is 66 bits. Bits 1 to 0 are the sync header, ``2'b01`` (bit 0 set) for data and
``2'b10`` for control, and bits 65 to 2 are the payload. For a control block, bits 9 to 2
are the block type. A PCS word and an output word hold two blocks, the earlier one in bits
65 to 0.

.. list-table:: Fixed blocks
   :header-rows: 1

   * - Block
     - Content
   * - error control block (``ERROR_BLOCK``)
     - sync ``10``, type ``0x1E``, bits 65 to 10 eight /E/ codes ``7'h1E``
   * - pad block (``PAD_BLOCK``)
     - sync ``10``, type ``0x4B``, O code bits 37 to 34 ``0xA``, all other bits 0

Overhead frame
--------------

An instance stream is one overhead block followed by R calendar cycles of ten data blocks,
repeated (R from ``OH_REPEAT``, 1 to 1023, normally 1023). Eight overhead blocks make a frame
(blocks 1 to 8, index ``n`` = 0 to 7) and 32 frames a multiframe (frame ``f`` = 0 to 31).
Overhead blocks are ``10R + 1`` blocks apart, and a frame is ``8 × (10R + 1)`` blocks.

========  ====================================================
Bits      Overhead block 1 (n = 0), control block
========  ====================================================
9:2       block type ``0x4B``
10        C, calendar in use (0 = A, 1 = B)
11        OMF, 0 in frames 0 to 15 and 1 in frames 16 to 31
12        RPF, remote PHY fault
13        reserved, 0
33:14     group number
37:34     O code ``0x5``
65:38     0
========  ====================================================

========  ====================================================
Bits      Overhead block 2 (n = 1), data block
========  ====================================================
9:2       byte ``f`` of the 256-bit PHY map (bits ``8f + 7`` to ``8f``)
17:10     instance number
33:18     calendar A client of slot ``f``
49:34     calendar B client of slot ``f``
50        CR, calendar switch request
51        CA, calendar switch acknowledge
65:52     0
========  ====================================================

Overhead block 3 (``n`` = 2) is a data block with bits 49 to 2 zero and the CRC-16 in bits
65 to 50. Blocks 4 to 8 are data blocks with an all-zero payload. A 50G instance has ten
calendar slots, carried in frames 0 to 9, and a 100G instance has twenty, in frames 0 to 19.
The client fields are 0 in the other frames.

CRC-16
------

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (``0x1021``) with the register starting at
``0xFFFF`` and no final inversion. It runs over 176 bits: bits 65 to 2 of block 1, bits 65 to
2 of block 2 and bits 49 to 2 of block 3. Each block's bits enter from bit 2 upwards, and each
data bit is XORed with ``crc[15]`` to feed the shift (the usual CCITT form). The result
``crc[15:0]`` goes into block 3 with ``crc[0]`` at bit 50. A receiver recomputes it over the
same bits and compares.

Frame and multiframe lock
-------------------------

The locator searches for overhead block 1 (control, type ``0x4B``, O code ``0x5``). Two of
them exactly ``8 × (10R + 1)`` blocks apart give frame lock. In frame lock, five consecutive
expected block 1 positions without one lose it. In frame lock, two OMF transitions from 1 to
0 exactly 32 frames apart give multiframe lock. The block 1 that gives frame lock can begin
an OMF transition but not end one. Multiframe lock is lost with frame lock, or after two
consecutive frames whose OMF is not the expected value.

Until multiframe lock the frame count restarts at each OMF fall (OMF 0 after a frame with
OMF 1). In multiframe lock the multiframe start is block 1 of frame 0 by the frame count, the
fall belongs at frame 0 and the rise (OMF 1 after a frame with OMF 0) at frame 16, and the
count moves only when two transitions in a row come one frame off the same way. A transition
one frame early (where the count expects frame 31 or 15) or one frame late (frame 1 or 17)
is marked. The next transition, 16 frames later, sets the count to its own frame, 0 or 16,
when it comes one frame off the same way, and clears the mark otherwise. A transition after a
frame whose block 1 was missed is taken against the last block 1 seen, and it neither marks
nor moves the count but clears a mark. A slip of one frame or of 31 frames moves every
transition, so the count follows it at the second one after the slip, 16 to 32 frames after
it. The port's next multiframe start then does not come 256 R rows after its previous one,
so the aligner drops alignment there, 16 to 48 frames after the slip, and the group realigns
at a later multiframe. Until the count follows, the port's fields numbered by frame are taken
one frame off.

A single OMF error never moves the count. At frame 31, 0, 15 or 16 it puts one transition
one frame off, and the next transition, in its place, clears the mark. With a good CRC-16 or
with a failing one (a line bit error on the OMF, counted at status 0x01 as well) it is counted
once at status 0x04, the multiframe start and the alignment stay, and ``ALIGN_LOSS`` does not
count.

Only data blocks that follow multiframe lock enter the elastic
buffer. The group number, instance number, PHY map, calendars, C, CR, CA and RPF are taken
only from frames whose CRC passed.

100G overhead
-------------

The rebuild of output ``j`` makes frame ``f`` from its frame count since alignment. Block
1 carries C from port ``2j``, OMF = 1 for ``f`` of 16 and above, RPF 0 and the group number
from ``GROUP``. Block 2 carries byte ``f`` of the PHY map, the instance number of output
``j`` from ``INSTANCE``, the calendar A and B clients of 100G slot ``f`` from the register
file (0 for ``f`` of 20 and above), and CR and CA from port ``2j``. Block 3 carries the
CRC-16 over blocks 1 to 3 as they were sent. Blocks 4 to 8 have fixed content.

C of a frame whose block 1 was not recognised (a broken sync header, for example) is the bit
received at block 1's position. It is the far end's C when the frame passes its CRC, which
covers bits 65 to 2 of the block, and free when the 100G CRC-16 is sent inverted. Such a
frame is checked and counted at status 0x01 like any other, and its block 1 counts as a miss
at status 0x03.

Calendar switch and the CRC rule
--------------------------------

When the far end switches calendar, the demux must see the switch on the 100G frame that
matches the 50G frame where it happened. Taking C, CR and CA from registers would keep the
old calendar until software reacts, and blocks of a moved client would go to the wrong
client meanwhile. We therefore carry C, CR and CA of port ``2j`` with the data (fields
``oh_c``, ``oh_cr`` and ``oh_ca`` of the buffer word) and queue them per received frame in
the rebuild. The C, CR and CA of port ``2j + 1`` are only reported in its status.

These bits cannot wait for their CRC. At R = 1023, block 3 arrives ``2 × 10,231`` blocks
(about 26 us) after block 1, while the store holds 614 ns. The rebuild therefore keeps one
queue entry per received frame, with a flag per field as it arrives (C with ``n`` = 0, CR and
CA with ``n`` = 1, the CRC result with ``n`` = 2). The reader waits at each overhead position
until the field it needs has arrived for both outputs. If the received frame failed its CRC,
the matching 100G frame is sent with all 16 bits of its CRC inverted, so the demux discards
that frame's overhead as it would have discarded the 50G one. A single bit error in C never
reaches the demux as a valid switch.

Eight entries are enough. A port runs at most 48 rows ahead of the reader, and at R = 1 a
frame is eight rows, so at most seven frames are queued.

Software mirrors each 50G calendar into the 100G calendar registers while the far end
announces it, before the switch. With the slot rule above, word ``k`` of ``CALj_A`` holds
slot ``k`` of port ``2j``'s calendar A in bits 15 to 0 and slot ``k`` of port ``2j + 1``'s in
bits 31 to 16. For example, if port 2 carries client 7 in slot 3 and port 3 carries client 9
in slot 3, ``CAL1_A3`` is ``0x0009_0007``.

Register file
=============

The register file (``u_regs``) runs on ``core_clk`` and serves one access at a time from the
APB bridge, as the Verbena-GBX interface describes in its section APB transfers. It holds the
configuration registers, samples ``STATUS`` every cycle, and counts alignment drops and
parity errors in saturating counters. ``ALIGN_LOSS`` counts the cycle after each pulse of the
aligner's ``align_loss``, and ``PARITY_ERRk`` likewise the read lane's ``parity_error[k]``.

Release 1.1 adds ``ALARM`` at 0x018, so that software sees an event that falls between two
polls or comes after a counter has saturated. It takes six flops and a little logic beside
the counters:

* A lock-lost bit is set when the ``STATUS`` sample of the last cycle shows the port locked,
  ``port_locked`` is now low and the port is enabled in ``CTRL``. A port that software
  disables loses its lock some cycles after ``port_enable`` has fallen, so it sets nothing.
* The alignment-lost bit is set by the same registered pulse that increments
  ``ALIGN_LOSS``, and the parity bit by any of the eight that increment ``PARITY_ERRk``,
  before the counters' saturation test.
* A write to ``ALARM`` clears the bits given as 1 in its data, and the events of that cycle
  are set again on top, so an event is never lost to a clearing write.
* A core reset clears the register. An rx reset acts only through ``port_locked``.

Release 1.3 adds bit 6, skew timeout, set by the aligner's ``skew_timeout`` pulse. It is
cleared and kept as bits 0 to 5, and reads back in the same access as they do. The read data
flop of bit 6 loads the bit only in the access cycle of a request to 0x018, so it holds its
answer while the bridge samples it, as every other bit does. The pulse and the sticky bit
are two flops and a few gates, built in the layout from spare cells (integration notes,
section Release 1.3).

Release 1.1 is delivered as a functional change of release 1.0's routed top, which the chip
has already placed. The partitions, the top's pins and outline and every cell outside the
change stay as released. The integration notes list what the chip replaces.

Clock-domain crossings
======================

=========  =========  ===========================================  ================================
From       To         Signal                                       Scheme
=========  =========  ===========================================  ================================
rx         core       elastic buffer write pointer (Gray)          synchronizer
core       rx         elastic buffer read pointer (Gray)           synchronizer
rx         core       elastic buffer words                         qualified by the write pointer
rx, core   core, rx   the other side's hold                        synchronizer
core       rx         ``stat_req``, ``port_enable``                synchronizer
core       rx         ``stat_addr``, status tag                    qualified by the status request
core       rx         ``oh_repeat``                                qualified by ``port_enable`` low
rx         core       status acknowledge, ``port_locked``          synchronizer
rx         core       status data, its address and tag             qualified by the acknowledge
core       apb        core reset state                             synchronizer
apb        core       access request                               synchronizer
apb        core       address, write flag, write data              qualified by the request
core       apb        acknowledge                                  synchronizer
core       apb        read data, error                             qualified by the acknowledge
pins       all        the three reset ports                        reset synchronizer
=========  =========  ===========================================  ================================

Every crossing path has a maximum delay of 0.8 ns without clock latency, and no hold check.
Each Gray pointer bus must also have at most 0.8 ns of delay and 150 ps of spread between its
bits on the routed database, and the delivery includes a report of every such bus.
``test_mode`` and ``scan_en`` are static in ``func``.

Modes and scan
==============

There are two modes, timed at the kit's SS, TT and FF corners.

======  =============  ===========  ==============================================
Mode    ``test_mode``  ``scan_en``  Clocks
======  =============  ===========  ==============================================
func    0              0            ``rx_clk_N``, ``core_clk``, ``apb_clk``
shift   1              1            ``test_clk`` at 100 MHz on every clock root
======  =============  ===========  ==============================================

Scan is inserted by the flow, and the RTL ties every ``scan_out`` bit to 0. There are 25
chains.

=========================  ==========  ============  ==============
Chains                     Domain      Placed in     ``scan_in``
=========================  ==========  ============  ==============
three per partition        ``rx_clk``  ``u_portp``   ``4p`` to ``4p + 2``
one per partition          core        ``u_portp``   ``4p + 3``
eight                      core        top           16 to 23
one                        APB         top           24
=========================  ==========  ============  ==============

No chain crosses from one clock tree to another, and none ends on the first stage of a
synchronizer.

Floorplan
=========

::

   +--+---------------+----+----+--+----+----+--+----+---------------+
   |  | u_port3       |    | C0 |M1| C1 | C2 |M2| C3 |   keep-out    |
   |  +---------------+    |    |  |    |    |  |    |   30 x 30 um  |
   |  | u_port2       | W  |    |  |    |    |  |    +----+--+----+--+
   |  +---------------+    |    |  |    |    |  |    | C4 |M3| C5 |E |
   |  | u_port1       |    |    |  |    |    |  |    |    |  |    |  |
   |  +---------------+    |    |  |    |    |  |    |    |  |    |  |
   |  | u_port0       |    |    |  |    |    |  |    |    |  |    |  |
   +--+---------------+----+----+--+----+----+--+----+----+--+----+--+
    west: PCS             south: APB, core_clk, test          east: outputs

Partition
---------

The synthesized partition, with its scan flops, has about 1,900 um² of cells, which at 58%
needs about 3,300 um² of core. We make it 112.8 x 30.0 um (111 rows), so that four of them
stack on the west edge with about 2.7 um between them. The planning estimate of 19,000 cells
had given 134 x 29.5 um. ``rx_clk``, ``rx_rst_n``, ``pcs_data``
and ``pcs_valid`` (135 pins) are on its west edge, and the 219 core-side and test pins on its
east edge, facing channel W. That is one pin per 0.135 um, about one M4 track in three.

Top
---

A macro is 8.93 x 42 um with all of its signal pins on one 42 um edge, on M4. Every SRAM
column therefore needs a channel on its pin side, and no gap may be wider than 12 um. This
only closes with columns of three macros (126 um) and, under the keep-out, columns of two
(84 um, then 12 um of channel, then the 30 um keep-out). The die is therefore 128 um tall,
with 1 um at the north and south edges of the full columns. Columns C4 and C5 stand 2 um
above the south edge so that the gap below the keep-out is 12 um.

There are six columns. C0 to C3 hold three macros each, and C4 and C5 two each. C0 faces C1
across channel M1, C2 faces C3 across M2 and C4 faces C5 across M3, with C0, C2 and C4
mirrored so that their pins face the channel. C1 and C2, and C3 and C4, stand back to back.
A bank is a facing pair of macros at one height (its low and high macro), with its address
and write-enable logic and the hold buffers into its pins in the channel between them. Banks
0 to 2 are in C0 and C1, banks 3 to 5 in C2 and C3, and banks 6 and 7 in C4 and C5.

The partitions sit behind a 4.3 um strip on the west edge that holds the port buffers and the
rx clock muxes, ``u_port0`` in the south. Channel W (12 um) holds the four write windows,
each beside its partition. It is the densest part of the top, and the windows may spread into
M1. Channel E (11.5 um) holds the read lanes, parity check, overhead rebuild and output
registers, with the output pins below the keep-out. The register file and aligner go where
the channels have room, because their outputs are quasi-static or have a full cycle.

The top's own logic is about 3,500 um² once scan flops, the clock tree and the hold buffers
into the macros are counted. At 53% it needs about 6,600 um² of free area.

The first synthesis put the top's own logic at about 3,300 um² before scan, clock tree and
hold buffers, close to the plan, so the free area stays at about 6,600 um² and the partitions
shrink instead. The die is 219.4 x 128.0 um.

=====================================  ==========
Area                                   um²
=====================================  ==========
four partitions (4 x 3,381)            13,523
sixteen macros                         6,000
keep-out                               900
channels and free area for the top     7,655
die, 219.4 x 128.0 um                  28,079
=====================================  ==========

The release keeps this outline, 219.402 x 127.98 um (28,079 um², against the goal of
28,084 um²). The netlist synthesized on the partition's final views asks for one more column
of sites at 53% (219.456 um); the top's outline script notes that and keeps the frozen width,
and the layout signs off on it (run 022).

Across the die that gives 4.3 um of strip, 112.8 um of partition, 12 um for W, six columns of
8.93 um, 8.4 um for each of M1 to M3, and 11.5 um for E. A 3 um strip left the router
shorts on M6 beside the partitions, where the PCS wires and their buffers meet. Utilization is standard-cell
area over the core less partitions, macros and keep-out, and starts at 58% in the partition
and 53% at the top. A channel is any gap between two of the partitions, macros, keep-out and
die edge, and none is wider than 12 um. On the top's last layout the floorplan check measures
53.0% at the floorplan and a widest channel of 12.00 um, so the outline that the macro columns
and the 12 um channels set gives the starting utilization exactly.

The keep-out is 30 x 30 um at the northeast corner and covers every layer, including
routing and power. It holds the die's process and temperature monitor.

.. list-table:: Pins by side
   :header-rows: 1

   * - Side
     - Top
     - Partition
   * - west
     - PCS N (``pcsN_data``, ``pcsN_valid``, ``rx_clk_N``, ``rx_rst_n_N``) beside
       ``u_portN``, 540 pins
     - ``rx_clk``, ``rx_rst_n``, ``pcs_data``, ``pcs_valid``
   * - east
     - ``out0_*`` south of ``out1_*``, below the keep-out, 268 pins
     - every core-side and test port
   * - south
     - ``core_clk``, ``core_rst_n``, APB and test, 138 pins
     - none
   * - north
     - none
     - none

Layers and power
----------------

Partitions route on M1 to M5 and have their power pins on M5. The top routes on M1 to M7.
M8 and M9 carry only power, in a mesh. The top's M5 straps reach the macros' M4 power pins,
and M6 and M7 straps join the M5 straps and the partitions' M5 pins to the mesh. A via
stack from M5 straight to M8 would leave M6 pads as tall as an M8 strap, wider than M6 may
be.

Budgets
=======

Timing is signed off at SS (0.63 V, 100 C), with hold also at FF.

=========================  ===================================================================
Item                       Budget
=========================  ===================================================================
setup uncertainty          30 ps on ``core_clk`` and ``apb_clk``, 75 ps on the rx clocks and
                           ``test_clk``
hold uncertainty, derate   10 ps, 5% OCV early and late, 10% on the SRAMs (typical view only)
``core_clk`` tree          insertion 600 ps, skew 100 ps over the top, the SRAMs and the
                           partitions together
rx clock trees             insertion 350 ps, skew 80 ps each
PCS inputs                 1.15 ns maximum, 0 minimum
outputs                    0.4 ns maximum, 0 minimum
APB                        5 ns each way
every port in ``shift``    40% of 10 ns each way
port drive and load        ``BUFx2_ASAP7_75t_R``, 5 fF
static IR drop             3% per rail, 1.0% inside a partition and 2.0% at the top
SRAM power                 1.5 mW per macro (24 mW for sixteen)
cell mix                   SLVT at most 35% of cells
=========================  ===================================================================

Port budgets count from the mean clock arrival at the port registers, because the chip
balances each clock across the PCS, the gearbox and the demux. A PCS input leaves 1.41 ns of
the rx period for the strip buffer, the wire and the input register, and an output leaves
0.6 ns for the output register, the wire and the port buffer. The partition's own
constraints use 1.3 ns on ``pcs_data`` and ``pcs_valid``, which keeps 150 ps for the strip
buffer and the wire in front of it.

Write stage budget
------------------

The write stage is the one path that the floorplan can break. Its worst case runs from
channel W to the far bank in C5, about 170 um.

==========================================  =======
Step (SS)                                   ps
==========================================  =======
clock to output                             50
bank and word from row and slot             150
select and write crossbar                   130
wire, channel W to C5 (170 um)              170
SRAM setup                                  55
setup uncertainty                           30
data derate (5%)                            30
**path**                                    **615**
clock skew                                  100
clock derate                                35
**total of 1000**                           **750**
==========================================  =======

That leaves about 250 ps for placement and the first repair. The read stage is shorter: 240
ps of SRAM clock to output with derate, 150 ps of wire, 100 ps of crossbar mux and 50 ps of
setup and uncertainty, 540 ps in all.

Partition boundary on core_clk
------------------------------

A path between a partition's port register and a top flop is timed twice, once at each
level, and both must pass flat. We give 0.35 ns to the partition and 0.5 ns to the top, each
counted from the mean clock arrival at its own registers. The remaining 0.15 ns covers up to
50 ps of skew between the partition's port registers and the top flops that they talk to,
about 60 ps of clock derate between the two trees and the 30 ps of setup uncertainty. In the
partition's constraints every ``core_clk`` port therefore has 0.65 ns of input or output
delay. Giving the whole period to the two levels would let both pass while the flat path
fails by about 95 ps.

Test clock at the partition
---------------------------

In ``shift`` one test clock reaches both clock pins of a partition, at ``core_clk`` through
the core tree and at ``rx_clk`` through the rx clock mux in the port strip. The paths between
the two sides (the Gray pointers and the other synchronizer inputs, the buffer words and the
status data) are timed in that mode, and a stuck-at capture with the test clock uses the same
paths with ``scan_en`` low. The partition is therefore closed for a gap of up to 40 ps either
way between the two arrivals. Its shift constraints add the 40 ps to the uncertainty of every
path between ``test_clk`` and ``test_clk_rx``, and the flow repairs hold in both modes at
once.

The top has to keep each partition's gap inside 40 ps at every corner. A test clock wire of
its own to the port strip would not do that. It runs about 200 um to the muxes against a
core tree of four buffer stages, so its delay is mostly wire while the core side's is mostly
cells, and a gap balanced at SS grew by about 25 ps at FF. The rx mux's test input is
therefore joined to the core tree on the branch that leads to the partition's core pin, at
the output of a tree buffer. What remains is the mux and the wire to the strip against the
tree buffers below the tap, and since both sides are driven from one buffer the gap moves by
less than 10 ps from SS to FF. The tap cannot move to the clock mux's own output, because
the four wires to the strip then slowed the whole core tree by 160 ps.

The budget is a trade between the top and the partition's Gray pointers. Every picosecond
of it is hold padding at FF on the crossings from ``core_clk`` to ``rx_clk``, where the
partition's own rx tree is already about 30 ps later than its core tree, and about twice
that delay at SS. With 60 ps the padded read pointer bits spread 160 ps at SS between their
earliest and latest arrival, against the 150 ps of the Gray pointer target, although the
bits were within 20 ps of each other, since most of the spread is the rise and fall and the
derate of one padded path. With 40 ps less padding is needed. The top's gaps on sign-off's
extraction were -4 to +49 ps at SS and -1 to +40 ps at FF (rx pin later) over the layouts
built with taps up to one buffer below the mux, the highest that a tap may go. Placement
estimates were up to 40 ps off these, so the flow picks the tap on estimates, the ECO stage
measures every gap again on the extracted wires, moves a tap by one buffer where that brings
a gap over 30 ps back towards zero, and warns of a gap over 40 ps, and the flat timing check
judges the crossings themselves in shift at SS and FF. On the release layout (run 022) the
gaps are +20.0 to +36.7 ps at SS and +19.3 to +29.8 ps at FF, inside the budget.

IR drop
-------

The drops of the two levels add, so the 3% per rail is shared out as 1.0% inside a partition
and 2.0% at the top. At 0.63 V that is 6.3 mV and 12.6 mV.

Skew and elastic buffer depth
-----------------------------

A port delivers 781.25 Mblock/s (two blocks per 2.56 ns), so 300 ns of skew is 234 blocks.
Each instance has 480 blocks of store (614 ns). At the aligner's 400-cycle limit the first
port is 312 blocks ahead when the last one starts, which leaves about 160 blocks for the
staging, the buffer and the read latency.

The buffer's lower limit comes from the pointer round trip. The rx side sees a read about
three rx cycles after the core takes the word, and the core side sees a write two to four
core cycles after it, so about six words of the buffer are always in flight. Eight words is
the least depth that keeps the full rate. Twelve leaves about four words (10 ns) for stalls
of the write window. The buffer moves the partition's size more than anything else, and the
outline is planned for at most 14 words.

Throughput figure
=================

The workload run prints ``FIGURE blocks_per_kcycle N``. N is the number of blocks delivered
on both outputs (overhead and pad included) per 1000 core cycles, counted over whole 64-cycle
periods starting at the first output word after alignment and rounded to the nearest whole
number, with every port at its nominal rate. The goal is 3125.

We count whole 64-cycle periods because 64 ns is 25 rx cycles, in which the four ports
deliver 200 blocks. Each whole period then carries 200 blocks, and the figure is 3125 at
nominal rates. Counting from alignment instead would take in the first word's latency (about
31 blocks) and round the figure down to 3124 in a run of under 50,000 cycles. The run
measures at least 300 periods, so that a burst of four blocks at either end moves the figure
by less than 0.5.

1.2 GHz grade (release 1.4)
===========================

The chip's faster grade runs ``core_clk`` at 1.2 GHz. The rx clocks follow the line and
``apb_clk`` the bus, so both keep their periods, and the gearbox carries the same line rate
of 3.125 blocks per ns. At 1.2 GHz that is 2.60 blocks per core cycle against 3.125 at 1.0
GHz. The reader is paced by the data and not by a calendar, so the extra cycles show as
``outj_valid`` low. Release 1.4 is release 1.3's function (``ALARM`` bits 0 to 6, the bank
clock gates and the spare groups) at this clock, in the same place on the chip: the same
ports, pins, pin order, outline, keep-out and power pins, and one partition footprint.

====================  ===================  ==============================================
Clock                 Period               Note
====================  ===================  ==============================================
``core_clk``          0.833 ns             the PLL gives 0.8333 ns, so 0.833 ns is inside it
``rx_clk_N``          2.56 ns, ±100 ppm    as in the 1.0 GHz grade
``apb_clk``           10 ns                as in the 1.0 GHz grade
``test_clk``          10 ns                as in the 1.0 GHz grade, so ``shift`` is unchanged
====================  ===================  ==============================================

Every other budget keeps its absolute value: 30 ps of setup uncertainty on ``core_clk``, 0.4
ns of output delay, 1.15 ns on the PCS inputs, 5 ns on APB, the crossing bound of 0.8 ns and
the Gray pointers' 150 ps, 100 ps of skew and 600 ps of insertion on ``core_clk`` across the
hierarchy, SLVT at most 35% of cells, and the IR drop, layers, keep-out and outlines.

Budgets at 0.833 ns
-------------------

The write stage keeps its steps (section Write stage budget), 750 ps with skew and derate,
which leaves 83 ps of 833 for placement and repair instead of 250. The read stage's 540 ps
leave about 290 ps. An output now has 433 ps for the output register, the wire and the port
buffer instead of 600.

The partition boundary keeps 150 ps for skew, clock derate and uncertainty between the levels
(section Partition boundary on core_clk), and the 683 ps left are split as 250 ps in the
partition and 433 ps in the top. On release 1.3's layouts timed at 0.833 ns, the partition's
side of a boundary path took at most 143 ps to an output pin and 194 ps from an input pin at
SS, and the top's side of the buffer word is a wire and a register once the write window
registers it (below). In the partition's constraints every ``core_clk`` port therefore has
0.583 ns of input or output delay.

Floorplan
---------

The grade's top is built again in release 1.3's outline, with the same partition, SRAM
columns, channels and keep-out. The registered buffer words add 560 flops in channel W (144
in windows 0 and 2, which feed the overhead queues, and 136 in windows 1 and 3, since
synthesis leaves out the bits that nothing reads), and the synthesis at 0.833 ns picks larger
and faster cells, so the top starts at 57% utilization in place of 53% (56.6% on the first
layout, run 028). The floorplan check holds this level to 57%.

Aligner window
--------------

The aligner's limit is a parameter, ``SKEW_LIMIT``, in core cycles. It is 400 in the 1.0 GHz
grade and 480 in this one, so the window stays 400 ns and software sees the same timeouts
(``ALARM`` bit 6) in both grades. The skew timer's nine bits hold 480. At 480 cycles the first
port is again 312 blocks ahead when the last one starts, which leaves about 168 blocks of the
ring for the staging, the buffer and the read latency.

Registered buffer word
----------------------

At 1.0 GHz the write window takes the buffer word straight from the partition's output
register into the index and bank decode, the parity and the staging gates' enables in the
cycle of the take. In this grade the window registers every word that the partition shows
on its own side of the boundary and counts, parses and stages it in the next cycle, so a
boundary path is the partition's output register, the wire and a top register. The take
handshake stays as it is. ``eb_ready`` is still formed from ``eb_valid``, the last cycle's
take and the room for the next pair, so the window can take one word every other cycle
(0.6 words per ns against the 0.39 needed). A registered ``eb_valid`` would allow only one
word in three cycles, 0.36 words per ns.

Because the bank mask moves one cycle later, the room for the next take is worked out for
the pair after the blocks being staged. Those blocks' own banks are never in that pair,
because eight consecutive indices fall in eight different banks. A word taken in a clearing
cycle is dropped, as before.

The room also counts an occupied entry as free when its bank's offer writes it in one of the
two cycles before the new pair is staged, since a staging entry written in a cycle may take a
new block at the end of that cycle. The schedule offers a port's banks in a fixed order (2p+1,
2p, 2p+3, 2p+2 and so on), so the window works both offers out from the current one. The 1.0
GHz grade's room looks only at the entries' state a cycle earlier, and at the full take rate
of ``errors`` its windows took a word in 94.3% of the cycles in which they could. With the
offers counted, the 1.2 GHz grade's windows take one in every such cycle (run 028).

==========  =================================  =============================================
Cycle       1.0 GHz grade                      1.2 GHz grade
==========  =================================  =============================================
t           take, decode, stage both blocks    take, word into the window's register
t + 1       no take, the entries are occupied  no take, decode and stage both blocks
t + 2       take, or a write on the offer      take, or a write on the offer
==========  =================================  =============================================

Every block is written one core cycle later, for every port alike. The aligner's start and
its skew timer see each port one cycle later, so the measured skew does not change, and the
480-block rule, the overhead queue and the reader's check of the next index follow the window
by the same cycle. The pipeline model (``make model``) has the stage and holds its properties
(section Order models).

Rates per ns
------------

A rule that was stated per core cycle and is really a rate is stated per ns. An output
carries 0.781 words per ns at the line rate, which is 0.651 words per cycle at 0.833 ns, so
the testbench's output rate check asks for at least 0.75 words per ns on each output in every
traffic step. The throughput figure of this grade is ``FIGURE blocks_per_us N``: the blocks
delivered on both outputs (overhead and pad included) per microsecond of simulated core time,
from the first output word after alignment over a window long enough that a burst of four
blocks at either end moves it by less than 0.25, with every port at its nominal rate, rounded
to the nearest whole number. The goal is 3125. The figure is computed from simulated time, so
it follows the line and not the core clock. A figure counted in core cycles and scaled by
0.833 ns would read about 4 blocks per us off with a clock 1 ps off its period, so the run
prints the mean core period that it measured beside the figure and fails one more than 0.1 ps
off.

Verification plan
=================

Reference model
---------------

A reference model is written from this specification before the RTL. It takes the four port
streams, the register writes and the clock offsets and gives the expected output words and
register values. The testbench is self-checking, written from this specification by someone
other than the RTL's author, and has its own copy of the CRC. It drives the ports only and
overrides no parameter. Overhead spacing is shortened through ``OH_REPEAT`` (most runs use R
= 1 or 2, a multiframe of 3.6 us or 6.9 us). The three skew runs, which are the sustained test
of the deliverables, each end under 50,000 core cycles. The workload run measures its figure
over 2,400 periods of 64 cycles (153,600 cycles), so that the latency of the first word moves
the rounded figure by less than half a block per thousand cycles. In the 1.2 GHz grade it
measures 2,000 periods of 64 ns (128 us) instead (section 1.2 GHz grade).

Bench runs
----------

Every run checks each defined output word against the model, ends with ``BENCH PASS`` and fails on
any assertion.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does and checks
   * - ``traffic``
     - All ports at nominal rate with random skew up to 300 ns. Reset values and readback of
       every register, unmapped addresses and read-only writes, back-to-back writes to one
       register, status reads of every port, and a change of R with all ports disabled
       followed by realignment.
   * - ``workload``
     - Sustained traffic at nominal rates with 300 ns of skew. Prints the throughput figure
       and gives the activity for power.
   * - ``skew_fast``
     - All rx clocks at +100 ppm with 300 ns of skew between the first and last port. No
       block is lost.
   * - ``skew_slow``
     - The same at -100 ppm.
   * - ``skew_split``
     - Ports 0 and 1 early at -100 ppm and ports 2 and 3 300 ns later at +100 ppm, so that
       the skew lies between the outputs. No block is lost.
   * - ``rx_reset``
     - An rx reset of one port in mid-traffic, one with its rx clock stopped and then
       restarted, one shorter than two rx cycles, and a status read in the first cycle after
       each. No stale block reaches an output.
   * - ``core_reset``
     - A core reset in mid-traffic, one while an rx clock is stopped and one while
       ``core_clk`` is held, with APB reads and writes during it and in its first cycle
       after. Ports are disabled after it, relock once enabled and count no errors or
       buffer overflows before that.
   * - ``apb_reset``
     - An APB reset during a status read of a port held in rx reset, then a read and a
       write that each get their own answer, and a transfer in the first cycle after the
       reset. An APB reset that cuts a status read while ``rx_clk_0`` stands, then a read of
       another address that sees the clock run again, which returns its own value or ends
       with ``apb_pslverr``.
   * - ``calendar``
     - Calendar switches on ports 0 and 2 in mid-traffic. The 100G C bit flips on the
       matching frame and every block after it goes to the slot the new calendar gives.
       Calendar writes during traffic. A switch on every port in a frame whose block 1 has
       a one-bit sync header error on ports 0 and 2, which both outputs carry on that
       frame under a CRC-16 that the model checks.
   * - ``errors``
     - CRC errors, block 1 misses and OMF errors on each port. Counters, fields taken only
       from good frames, and an inverted CRC on output 0's frame that matches a bad frame
       on port 0. Parity faults in every bank. Rx clocks 20% fast for several ring wraps at
       the full take rate, and a late port paused word by word until it is 480 blocks
       behind and the alignment drops. Then, at R = 1 with port 2 starting last and less
       than a frame after port 0, one wrong OMF on port 2 at frame 31 and at frame 0, each
       under a good CRC-16 and as a line bit error that fails it: every word is checked for
       40 frames, the alignment stays and only port 2 counts the error.
   * - ``lock_loss``
     - Port 3 loses frame lock (five corrupted block 1s) and regains it, a one-block slip
       on port 1, skew beyond the 400-cycle limit, R changed while all ports are enabled,
       and slips of one frame and of 31 frames on port 3, whose drop must come 16 to 48
       frames after the slip. Alignment drops, retries and returns, and no mispaired word is
       delivered after realignment.
   * - ``clock_stop``
     - Port 3 without an rx clock from power-up, a short and a long stop of ``rx_clk_1`` in
       mid-traffic, and ``core_clk`` held for 100 ns. Status reads of an unclocked port end
       in an error, and a buffer overflow is counted. Status reads of port 0 cut by a stop of
       ``rx_clk_0`` between the rx side taking the address and answering, each followed by a
       read of another address that sees the clock run again within its limit and returns
       its own value or ends with ``apb_pslverr``.

Sustained test
--------------

The sustained test is the three skew runs. Each brings the gearbox up with R = 1, written
through ``OH_REPEAT``, so that a multiframe is 2,816 blocks (3.6 us) instead of about 2.6
million. The four ports reach their multiframe starts about 300 ns apart, the aligner takes
them on multiframe 3, and traffic then runs at fixed rx clock offsets until core cycle
47,300. A few closing register reads end each run below 48,000 core cycles. ``core_clk`` runs
at exactly 1.0 ns.

.. list-table:: Parameters of the skew runs
   :header-rows: 1
   :widths: 16 30 30 24

   * - Run
     - rx clock offset, ports 0 to 3 (ppm)
     - Start behind port 0, ports 0 to 3 (ns)
     - Block 1 in the PCS word
   * - ``skew_fast``
     - +100, +100, +100, +100
     - 0, 300, 112.5, 205.3
     - second
   * - ``skew_slow``
     - -100, -100, -100, -100
     - 0, 300, 112.5, 205.3
     - first
   * - ``skew_split``
     - -100, -100, +100, +100
     - 0, 4, 304, 296
     - first

The starts are rounded to whole rx words and come on top of fixed rx clock phases of 0, 0.9,
1.7 and 2.3 ns, so the skew that the testbench measures between the multiframe starts of the
earliest and the latest port is a little over 300 ns. In ``skew_split`` ports 2 and 3 gain
about 0.7 ns per multiframe on ports 0 and 1, and port 2 starts 304 ns late so that it is
just over 300 ns late at the alignment. Note that in ``skew_fast`` and ``skew_slow`` all
ports share one offset, so the skew keeps its value through the run, and that in
``skew_split`` it shrinks. No run lets the skew grow after the alignment.

Every data block carries its port and serial number in bits 32 to 10 and a hash of both in
the other bits, so that it can be told from every other block of the run. From the alignment
on, the reference model predicts each output word from its position in the stream and
compares both outputs, all 132 bits and ``outj_frame_start``, in every cycle in which
``outj_valid`` is high. A block that is missing, repeated, out of order or paired with
another index changes the word, and each such word counts as four lost blocks. At the end of
the sustained part every position that all four ports have sent must leave within 400 core
cycles, and each data position still missing counts as four lost blocks as well.

A run passes only if no block is lost, ``ALIGN_LOSS`` reads 0, ``STATUS`` reads 0x1F and no
port has counted a buffer overflow, so a loss cannot hide behind a drop and a new alignment.
The skew at the alignment must also measure 300 to 305 ns, and the output rate must be at
least 0.75 words per cycle in every step of at most 4,000 cycles.

The results below are those of the sign-off bench runs in the clean rebuild of commit
d96fe07 (run 022), the same as in the rebuild of commit 575aa54 (run 021) and at commit
43218e9.

.. list-table:: Results of the skew runs
   :header-rows: 1
   :widths: 16 12 12 12 12 12 8 8 8

   * - Run
     - Aligned at cycle
     - Skew at alignment (ns)
     - Skew at multiframe 13 (ns)
     - Cycles after alignment
     - Blocks checked
     - Blocks lost
     - Longest gap (cycles)
     - Run length (cycles)
   * - ``skew_fast``
     - 8,734
     - 300.39
     - 300.39
     - 38,593
     - 109,636
     - 0
     - 7
     - 47,745
   * - ``skew_slow``
     - 8,734
     - 300.45
     - 300.45
     - 38,593
     - 109,612
     - 0
     - 7
     - 47,765
   * - ``skew_split``
     - 8,750
     - 302.07
     - 294.86
     - 38,577
     - 109,636
     - 0
     - 5
     - 47,745

All three runs pass with ``ALIGN_LOSS`` at 0, ``STATUS`` at 0x1F and no buffer overflow on
any port. Each output carried about 30,150 words after the alignment, over ten multiframes.

Assertions
----------

Assertions are written into the RTL, because the testbench does not reach inside the design,
and every run checks them:

* no bank has a read and a write in the same cycle, and no bank is offered to two ports
* the reader puts index ``i`` on the pins only when ``t ≡ i (mod 2)``
* no staged block waits more than eight cycles, including across the wrap from 479 to 0
* ``eb_ready`` is never high in two consecutive cycles, or while ``eb_valid`` is low
* every Gray pointer changes by at most one bit per cycle
* ``stat_req`` and the bus request rise only while their acknowledge is seen low, and their
  address and data hold while they are high
* ``out0_valid`` equals ``out1_valid`` in every cycle

Each assertion is seen to fire once on a broken copy of the RTL.

Order models
------------

Block order across the four links is the main job of the block, so it is model-checked
before its RTL is written, in two small models at the smallest size at which requests
collide. The message model covers the ports, buffers, aligner and reader with lock losses
and stalls, and takes any message that a state does not expect as an error. The pipeline
model follows the bank schedule cycle by cycle at the SRAM pins, with the write windows, the
staging, the offers and the reader. Both check that no block is read before it is written or
after it is overwritten, that blocks leave in index order and that nothing deadlocks. A second
version of the pipeline model has the registered buffer word of the 1.2 GHz grade and holds
the same properties. Each
model states its size and what it leaves out, and each counterexample becomes a bench
test. The document Protocol models gives both models, their results and the
rules they settled, which this specification follows: the start window counts core cycles,
blocks from a port that is not locked or not yet started are taken and dropped, a window may
take block j only while j is less than the reader's next index plus 480, and a staging entry
written in a cycle may take a new block at the end of that cycle. One counterexample of the
message model (the first words of a port arriving before its ``port_locked`` rises) cannot be
reached from the ports in this design, because the lock reaches the aligner about five cycles
before the word with the multiframe start does.

Mutants, coverage and gate-level runs
-------------------------------------

Sign-off draws mutants from the RTL, and the runs must catch 26 of 30 over all modules and 14
of 20 in control logic. Together the runs must reach 90% of the RTL's lines and branches. A
parity error cannot be caused from the ports, because the reader reads only words that were
written. The testbench's model of the SRAM macro therefore flips a stored bit on request, in
every bank and in both halves, and the ``errors`` run checks the error block and the counter
of each bank. Every run also passes on the synthesized and on the final netlist, from three
random starts and from all ones.

Alarm register (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's testbench is the released one with ``eco/tb.patch`` applied. The twelve runs
stay, and the checks of ``ALARM`` go into the runs where its events already happen. No
released check was removed. The one released check that the new register map contradicts,
an error expected at 0x018 in ``traffic``, now expects a normal answer.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - ``ALARM`` checks
   * - ``traffic``
     - 0 after reset and after alignment. 0x018 is read and written without error, while
       0x01C, 0x01A and the other unused addresses still end with ``apb_pslverr``. Port 1
       disabled by software gives 0x10 (the alignment drop only). Writes above bit 5 and to
       other addresses change nothing. A write of 0 keeps a bit, a write of 1 clears it.
   * - ``rx_reset``
     - Each rx reset sets its port's bit and the alignment bit (0x11, 0x13, 0x14, 0x18).
       Bits are cleared one at a time, and bit 0 is kept through port 1's reset.
   * - ``core_reset``
     - 0 at the start of every relock. An rx reset of port 0 gives 0x11, and the core reset
       after it clears the register.
   * - ``errors``
     - CRC, block 1 and OMF errors set nothing. Each of the ten parity flips sets bit 5, the
       alignment drop sets bit 4. A lock loss of port 0 is moved in 1 ns steps against a
       write, found at the write's own core cycle by a bisection with ``CTRL`` writes, and a
       clearing write in that cycle must keep the bit, one a cycle earlier must clear it.
   * - ``lock_loss``
     - The lost lock of each case sets its bits (0x08, 0x18, 0x1F, 0x12), timed-out
       attempts and a change of R set nothing.

The register file's own testbench (``tb/gbx_regfile_tb.sv`` in the patch, ``make
alarm-bench``, in both simulators) drives ``gbx_regfile`` through the four-phase handshake
and checks what the ports cannot reach. Every event is placed at two cycles before to two
cycles after a clearing write, and all six at once. ``ALIGN_LOSS`` and each ``PARITY_ERRk``
are driven to saturation by 65,535 pulses, after which more events must still set bits 4 and
5. At the top, 65,535 alignment drops would take about 236 ms of simulated time, some 350
times the whole bench. The same bench checks the decode, each bit's clearing and keeping, and
the resets, in 564 checks over 137,549 cycles.

No access can arrive in the first core cycle after a core reset ends, because the register
file's request synchronizer is reset with the core. The unit bench holds an ``ALARM`` read
across the release, which is served seven cycles after it and returns 0. In ``core_reset``
the first transfer after the release is an ``ALARM`` read, which ends with ``apb_pslverr``
as the section Requests that meet of the interface allows, and the next read returns 0.

Each new check was seen to fail on a bad input. On the released RTL the five changed runs
fail (16 to 51 failures each), since every ``ALARM`` access ends with ``apb_pslverr``. On
deliberately wrong copies of the register file, written apart from the design's, the unit
bench fails every one: a clear that wins over an event, a write of 0 that clears, bits 4 or 5
lost once a counter saturates, parity from one bank only, a lock bit set while the lock is
low, the enable ignored, no reset, and wrong decodes. Two of them pass the top's runs, since
the top cannot saturate a counter, and a third (bit 4 taken from every fall of ``aligned``)
behaves the same as the design at the top, because the aligner and the register file are
reset together.

Sign-off's default draw of mutants on release 1.1 (run 023) catches 30 of 30 and 18 of 20 in
control logic, with the two survivors argued under Survivors at the top. None of the draw
lands in the changed lines of the register file. Ten more draws (``--seed 1`` to ``10``)
put one mutant there, ``port_locked[1]`` stuck at 1 in the lock-lost event, which
``rx_reset`` catches. Those draws also found survivors elsewhere in the register file
(address capture, read data, the timer, the state machine, and the ``PARITY_ERRk``
saturation constant, which only the unit bench catches), and four of the ten draws scored
under the 85% bar over all modules. That is a weakness of the top's bench in general, listed
here, and not of the change.

Two weaknesses stay. The top-level check of the clearing cycle covers only port 0's lock
bit, so the alignment and parity cases rest on the unit bench, which sign-off does not count.
And that check calibrates the cycle with ``CTRL`` writes, so it relies on a fall in the cycle
of the disabling write still counting, which the interface states and the unit bench checks.

Bank clock gates (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's testbench is release 1.1's with ``lp/tb.patch`` applied, and only the SRAM model
and the bench's clock process change. The bench steps a count of core cycles just before
each rising edge of the core clock root (``core_clk``, or ``test_clk`` in test mode). A macro
clock edge belongs to the count that it finds, so an edge that comes delta cycles or gate
delays after the core edge still falls in its own cycle, and the model's read and write
phase is that count's parity. The model samples ``ce_in`` after the delay that it measures
between the core edge and its own clock edge, which is zero at RTL.

Each macro then checks that its clock has an edge in exactly the core cycles in which its
``ce_in`` is high. An edge with ``ce_in`` low, a cycle with ``ce_in`` high and no edge, and two
edges in one cycle are clock gate violations, and end the run with BENCH FAIL. The check
starts with the pin checks and is off in test mode (entered by ``apb_reset``), where every
gate passes the clock.

The twelve runs must pass on ``gbx_top_lp`` with release 1.1's figures, at RTL and on the
netlists. In the workload run the macros see 1,747,778 clock edges against 2,596,544 when
clocked every cycle (67%). The check was seen to fail on three bad inputs: release 1.1's RTL
(every run, an edge with ``ce_in`` low), a copy with every gate enable held high (857,142
violations in ``traffic``) and a copy whose bank 5 enable takes only the write part of
``ce`` (13,526 violations). The last two are ``tests/cases/lp`` and run in CI (``make
lp-bench-cases``). The released bench, in turn, failed all twelve runs on the gated RTL with
reads or writes in both phases.

Sign-off's default draw of mutants on release 1.2 catches 30 of 30 and 18 of 20 in control
logic, with release 1.0's two argued survivors. One mutant of the draw lands on the gates
(bank 1's gated clock stuck at 1), and the calendar run catches it through the new check.
Two more seeds were drawn: seed 3 put bank 6's gated clock at 0, which was caught, and left a
survivor that holds ``test_mode`` at 1 on the core clock mux, unseen because ``test_clk`` is
low in functional runs. Seed 2 scored 25 of 30 with every survivor outside the store. No
draw reached a gate's enable or test enable, which the bad cases above stand in for.

Skew alarm (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's testbench is release 1.2's with ``eco/skew_alarm/tb.patch`` applied. Before it
was written, a probe on release 1.2's bench (``make meco-probe``) counted the skew timeouts
of each run, none of which fell in a cycle with a lock loss or a fault:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Runs
     - Timeouts
   * - ``workload``, ``skew_fast``, ``skew_slow``, ``skew_split``, ``apb_reset``, ``calendar``
     - 1 each
   * - ``traffic``, ``rx_reset``
     - 2 and 4
   * - ``core_reset``, ``errors``, ``clock_stop``
     - 5 each
   * - ``lock_loss``
     - 9

The first attempt of every run times out, because the latest port locks last and starts
alone, so every run expects bit 6 after its bring-up. ``rx_reset`` and ``core_reset`` expect
it again after each relock in which the reset port was not the earliest, and ``lock_loss``
after each relock of port 3. In ``errors`` the lock-fall bisection writes in the quiet gap
after each multiframe's two timeouts, so every read finds bit 6 set unless that write cleared
it, and the exact compares expect 0x41 and 0x40. Inside ``lock_loss``'s timed-out phase, an rx
reset of port 3 keeps bit 6 (0x48), an rx reset of port 0 192 cycles into an attempt sets
nothing (0x01), a core reset clears the bit, and it is set again at the first timeout after
the ports relock.

The register file's own bench drives ``skew_timeout`` and checks that a pulse sets bit 6 in
its own cycle without moving the counters, writes that keep or clear the bit, pulses two
cycles before to two after a clearing write (alone and with every other event), and pulses
during a core reset (712 checks). The bench was seen to fail on release 1.2's RTL in every run,
on a copy that never pulses and on one that pulses at every abandon, lock loss included
(``tests/cases/meco``, ``make meco-bench-cases`` in CI). Sign-off's default draw of mutants
catches 30 of 30 and 18 of 20 in control logic. Its one mutant in the new logic (``&started``
stuck at 1) is caught by ``calendar``, and seeds 1 to 6 put two more there (the bit's read
decode and the clear mask), both caught.

Two rules are not reached by any run: a lock loss or a fault in the exact cycle of a timeout,
and an attempt dropped for a fault before the limit, which must set nothing.

1.2 GHz grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's testbench is release 1.3's with ``fast/tb.patch`` applied, and the partition's
testbench gets the same clock changes. Sign-off starts every run with ``+period_ns`` set to the
first clock's period, and both benches take the core period from it. The core clock's edges
come from a running sum of edge times, as the rx clocks' do, because half of 0.833 ns is not
a whole number of the 1 ps time precision, and a half period rounded to 416 or 417 ps would
run the bench at 0.832 or 0.834 ns and move the throughput figure by about 4 blocks per us.

The changes to the runs follow the grade:

* every rate rule is per ns. The output rate check asks for at least 0.75 words per ns on
  each output in every traffic step, since the line rate gives 0.651 words per cycle at
  0.833 ns.
* ``workload`` prints ``FIGURE blocks_per_us`` from simulated time (section Rates per ns),
  with the measured mean core period beside it, and its own check is on that figure.
* the three skew runs keep 300 ns of skew at ±100 ppm with no block lost and end under
  50,000 core cycles at 1.2 GHz.
* ``lock_loss`` gains a jump that leaves 350 ns of skew between the ports, which must
  align. A 400-cycle limit (333 ns at this clock) would time it out. The bench has twelve
  runs, the most that sign-off takes, so the case goes into this run. ``ALARM`` bit 6 is
  expected on the 480-cycle limit in every run.
* the ``errors`` run's full take rate scales with the core period (an rx period of about
  1.71 ns), so that it still loads the buffer's take limit of one word every other cycle to
  about 97%. It checks that each window takes a word in at least 95% of the cycles in which
  it may, that is with ``eb_valid`` high and no take in the cycle before.

Every other run passes unchanged at 0.833 ns. Each new check is seen failing on a bad copy:
the limit left at 400 cycles, a reader that drops one block in a thousand, and a copy that
drops 5% of the words.

At 0.833 ns all twelve runs pass on the patched copy, in the simulator and in sign-off's bench
step, which measured 0.833 ns on ``core_clk``. The partition's twelve runs pass as well.

.. list-table:: Runs of the top testbench at 0.833 ns
   :header-rows: 1
   :widths: 16 70 14

   * - Run
     - What it printed
     - Run length (cycles)
   * - ``traffic``
     - two alignment starts, lowest output rate 0.775 words per ns in six steps
     - 80,727
   * - ``workload``
     - ``FIGURE blocks_per_us 3125``, 400,004 blocks in 128.0 us from the first output word,
       mean core period 0.833000 ns over 153,663 cycles
     - 164,220
   * - ``skew_fast``
     - aligned at cycle 10,498 with 300.39 ns of skew, 90,740 blocks checked, none lost
     - 49,382
   * - ``skew_slow``
     - aligned at cycle 10,498 with 300.45 ns of skew, 90,716 blocks checked, none lost
     - 49,370
   * - ``skew_split``
     - aligned at cycle 10,498 with 302.07 ns of skew (296.30 ns at multiframe 11), 90,732
       blocks checked, none lost
     - 49,382
   * - ``rx_reset``
     - five alignment starts, lowest output rate 0.780 words per ns
     - 74,292
   * - ``core_reset``
     - five alignment starts, lowest output rate 0.775 words per ns
     - 77,449
   * - ``apb_reset``
     - lowest output rate 0.784 words per ns
     - 15,613
   * - ``calendar``
     - lowest output rate 0.783 words per ns
     - 13,308
   * - ``errors``
     - full take rate for 1200 ns at an rx period of 1.7076 ns, the drop with the ports 522
       blocks apart, a lock fall counted at offset 1 and not at 2
     - 117,942
   * - ``lock_loss``
     - eight alignment starts, the last with 351.74 ns of skew
     - 138,626
   * - ``clock_stop``
     - status reads without an rx clock end after 324 core cycles (256 to 340 allowed)
     - 100,240

In the skew runs ``ALIGN_LOSS`` reads 0, ``STATUS`` 0x1F and no port counts an overflow, and the
longest gap between output words is 9 cycles. The sustained part ends at cycle 48,800.

The bench sees the design at its ports only, as sign-off requires, so the takes of ``errors`` are
counted by a probe bound into the write windows (``make fast-take-probe``). Each window took 698
words in 738 to 741 cycles in which it could (94.2 to 94.6%), which is below the 95% asked, and
this check is a listed miss of the patched RTL. Each refused take falls in a cycle whose room,
registered in the cycle before, still counts an entry of the next pair that is written before
the pair is loaded. Release 1.3's RTL at 1.0 ns refuses the same way (94.3%), so the refusals
did not come with the registered buffer word. At R = 1 with the buffer backlogged the windows
take 33 words in 68 cycles, 0.583 words per ns against the 0.586 offered.

The new checks were seen to fail on these bad copies (``tests/cases/fast``, ``make
fast-bench-cases``):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Copy
     - Run
     - Failures
   * - skew window left at 400 cycles
     - ``lock_loss``
     - no alignment with port 3 350 ns behind port 0, then bit 6 set again after its clear
   * - reader that drops one data word in a thousand
     - ``skew_fast``
     - 86,748 blocks lost
   * - reader that drops one word in twenty
     - ``skew_fast``
     - output rate 0.742 to 0.743 words per ns in all ten steps; ``workload`` gives 2969
       blocks per us

The mean period check failed on release 1.3's clock process, which ran at 0.834 ns, and the
run length check failed at a core period of 0.4 ns (50,339 cycles).

Partition testbench
~~~~~~~~~~~~~~~~~~~

The port partition has its own testbench, ``gbx_port_tb`` (``tb/gbx_port_tb.sv`` with
``tb/gbx_port_bench_pkg.sv``), which is the main bench of ``designs/gbx_port.json``. It drives
``gbx_port`` at its ports only, at its default ``EB_DEPTH``, with ``test_mode``, ``scan_en``
and ``scan_in`` at 0. The top's testbench still runs on the partition as an extra bench, but
sign-off counts only the partition's own bench at a release, so this bench reaches the bars
by itself.

The PCS streams come from the instance source of the reference model. The bench can flip or
replace any block, recompute the CRC-16 of a frame over its blocks as sent, skip a block to
slip the stream and insert invalid words. A reference of the rx side, written from the
sections Overhead format and lock and Port partition, takes every word that the partition
takes in. It runs the locator (search, confirmation, frame lock, the two OMF falls, the miss
and OMF error rules), the CRC-16 check, the extraction and the counters. It gives the buffer
word expected for each rx word and every status value.

Each buffer word is compared with its rx word in all 152 bits, with only the bits that the
specification leaves open masked. The taker pulses ``eb_ready`` at the full rate of one word
every other cycle, at random or not at all, and checks that a word holds until it is taken
and is still shown in the cycle after its take. No expected word may be skipped except
around a disable or a reset, and in a stall, where the skipped words must equal the
overflow count at status address 0x07. The status master follows the register file's
four-phase handshake, with the 256-cycle limit counted from the access, and checks that
``stat_ack`` never rises without a request and that ``stat_rdata`` holds while ``stat_ack``
is high. Status values are read with the stream paused, so that each one is exact.
``port_locked`` must follow the reference's multiframe lock once both have been stable for
40 ns, and ``eb_valid``, ``port_locked`` and ``stat_ack`` must be 0 from the third core edge
of either reset. Every run ends with the buffer drained, every expected word delivered and
the data block count at 0x20 equal to the blocks taken.

.. list-table:: Runs of the partition testbench
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does and checks
   * - ``traffic``
     - R = 1 with random invalid words and a random taker. Lock from enable, all 64 status
       addresses before and after a change of every far-end field, block 1 look-alikes in
       data positions, and status reads given up after 1 to 14 cycles.
   * - ``odd_words``
     - R = 2 with overhead block 1 in the second half of every PCS word and another rx
       phase. Lock, all status addresses and new far-end fields.
   * - ``crc``
     - Bad frames before frame lock (not counted), then a bad block 1, 2 or 3 in each field
       (group, C, RPF, instance, PHY map, calendars, CR, CA, CRC and the zero bits). Each is
       read right after the frame, so a field taken from a bad frame would show.
       ``oh_crc_bad`` and the raw ``oh_c``, ``oh_cr`` and ``oh_ca`` are checked word by word.
   * - ``lock_loss``
     - Misses of three kinds (sync, type, O code) and one OMF error that keep the lock, five
       misses across a multiframe start, two OMF errors, a one-block slip and a third frame
       lock loss, each with the exact end of the stream and the multiframe of the relock.
       Then slips of whole frames in multiframe lock: one and 31 frames, which move the
       multiframe start, and ten frames, which drop multiframe lock. Then single OMF errors
       at frames 31 and 0, under a good CRC-16 and as a line bit error that fails it, and
       at frames 15 and 16, which keep the multiframe start (``mfs`` is checked against the
       stream's own positions) and count once at status 0x04.
   * - ``multiframe_search``
     - R = 2. A missing block 1 with other C, RPF and group bits under a matching CRC, whose
       fields must not be taken. Then, with block 1 in either half of the word, a miss between
       the two OMF falls, and an OMF error or a miss where the second fall is due.
   * - ``calendar``
     - Two calendar switches (CR, CA, then C) and the remote fault, word by word and in
       status address 0x00.
   * - ``back_pressure``
     - 28 stalls, one at every read pointer value of the two laps, each keeping exactly 15
       words (the 14 buffer words and the one on ``eb_data``). A slow random taker with
       overflows, and short stalls while the stream pauses, which lose nothing.
   * - ``enable``
     - ``oh_repeat`` written while enabled (no effect), a disable (no lock loss counted, the
       fields kept), a new R taken while disabled, and a port enabled again alone with the
       wrong R, which must not lock.
   * - ``rx_reset``
     - A reset in mid-traffic with a status read that waits through it, a read in the first
       cycle after the release, and a pulse shorter than an rx cycle. The counters and fields
       are 0 afterwards and the port locks again.
   * - ``core_reset``
     - A reset during a status read whose answer is up, with a read in the first cycle after
       the release (the counters are kept), ``port_enable`` held and ``oh_repeat`` written in
       the first cycle, a request held over edges 1 to 6 only (never answered) and the enable
       probe described below.
   * - ``clock_stop``
     - A status read with ``rx_clk`` stopped, which ends at the limit and leaves no late
       answer, an answer stuck high while the clock is stopped, and an rx reset with the clock
       stopped, which holds the core side at once.
   * - ``long_repeat``
     - R = 1023, frame lock and a full status read.

The twelve runs take about 2.3 s together in Verilator, of which ``long_repeat`` takes
0.6 s.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a choice, the bench takes the reading below. Each one was
checked against the RTL once the bench was written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Reading
   * - ``slot`` and ``oh_num`` of a block or word that has none
     - Not checked. ``mfs`` is 0 on a block that is not valid.
   * - ``oh_c``, ``oh_cr`` and ``oh_ca`` of a word whose overhead block follows its first
       valid block
     - Either the value before that overhead block or the one after it.
   * - ``mfs`` after a frame 0 whose block 1 is missing
     - Either value.
   * - CRC-16 in a frame whose block 1 is missing
     - Checked and counted, as in every frame of the frame lock.
   * - C and the extracted fields of a frame whose block 1 is missing
     - Not taken, even when the CRC-16 passes.
   * - Words kept through a stall
     - ``EB_DEPTH`` words in the buffer and the one on ``eb_data``, 15 in all.
   * - Status bit 2 in a read that starts in the first cycle after an rx reset
     - Not checked, because the enable synchronizer leaves its reset at about the same time.

Mutants
~~~~~~~

Sign-off draws the same 30 mutants over all modules and 20 in control logic. The partition
bench alone catches 28 of 30 and 20 of 20, and one more is proved equivalent. With the top's
bench as an extra bench, 29 of 30 are caught. Lines and branches are at 100% and 99.4% with
the partition bench alone. The branch not reached is the ``test_mode`` arm of
``reset_sync``.

Unlike the top's bench, this bench also catches the core-side reset pipeline. The
enable probe holds ``port_enable`` high through a core reset and releases it so that core
edge 6 falls 0.3 to 0.7 ns before an rx edge. Block 1 of a frame comes in the word that the
input register takes on the next rx edge. A correct partition takes ``port_enable`` on edge
7, so that word reaches the locator before the two-flop synchronizer does, and frame lock
comes one frame later. A partition whose core side runs two edges early (stage 1 of
``u_core_reset_sync`` stuck at 1) confirms on that block 1 and shows frame lock a frame
early at status address 0x00. A request held only over edges 1 to 6 cannot show the early
release, because the partition masks ``stat_ack`` and ``port_locked`` until the buffer's
read side is ready, which comes later.

The tests for the mutants that the first version of the bench missed were each seen to fail
on a hand-mutated copy of the RTL outside the repository:

=============================================  =====================================  ==========================
Mutant                                         Test                                   Failing run on the copy
=============================================  =====================================  ==========================
bit 1 of the lock loss count stuck at 0        a third frame lock loss                ``lock_loss``
Gray decode of the read pointer on the write   a stall at every read pointer value    ``back_pressure``, each of
side, one stage stuck at 0                                                            the four stages
``start_seen`` stuck at 1 after a found        OMF error and miss where the second    ``multiframe_search``
block 1 (``u_step1``)                          fall is due, block 1 in either half
fifth-miss condition inverted for              one miss between the falls, block 1    ``multiframe_search``
``start_seen`` (``u_step1``)                   in either half
``oh_found`` stuck at 1                        missing block 1 with other fields      ``multiframe_search``
stage 1 of ``u_core_reset_sync`` stuck at 1    enable probe                           ``core_reset``
=============================================  =====================================  ==========================

Two mutants survive the partition bench, and no port of the partition in functional mode can
observe either of them:

* ``omf_wrong_q`` of the overhead locator loaded inverted (survivor 7). The register is
  written at every block 1 in multiframe lock and read only at the next block 1, and it
  toggles once per valid word in between. Frames are 4 x (10R + 1) words long, an even
  number, and R can change only while the port is disabled, when the locator is held in
  search. An inverted value is therefore always back to the right one when it is read.
  Invalid words, slips and either half of the word do not change this, because the register
  moves only on valid words and is read only at a block 1 position of the same frame lock.
  The mutant is equivalent in every reachable state.
* ``rst_n_in`` inverted in the ``test_mode`` arm of ``u_rx_reset_sync`` (survivor 13). The
  arm is selected only when ``test_mode`` is 1, which the partition bench holds at 0 as the
  functional mode requires. The top's bench, whose test mode check raises ``test_mode``,
  catches it.

Gate-level runs
~~~~~~~~~~~~~~~

The twelve runs pass on ``build/gbx_port/synth.v`` and on the final netlist, from three random
starts and from all ones (24 of 24). A first attempt failed in ``crc``, ``lock_loss`` and
``rx_reset`` from every start. The cause was in the bench and not in the netlists: in the
simulator an assignment to a new associative array entry made the entry before its old value
was read, so under random initialization the flip masks of the corrupted blocks took random
bits. The bench now reads the old mask first, and the same runs also pass in RTL with
``+verilator+rand+reset+1`` and ``+2``.

Open items
~~~~~~~~~~

* ``eb_ready`` cannot be raised in the first cycle after a reset, because ``eb_valid`` is
  still 0 then and the interface forbids a take without a word (an RTL assertion checks it).
* Saturation of the 16-bit counters and the wrap of the 32-bit block count are not reached
  in runs of this length.
* The partition bench prints no ``blocks_per_kcycle`` figure, and its first run is
  ``traffic``. The partition's recorded ``bench_blocks_per_kcycle``, ``bench_cycles`` and
  power figures came from the top's bench and must be recorded again.

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

The top's mutant check leaves three survivors that no port can be shown to
observe under this specification, and others since release 1.5 (below). Each of the three
was run through all twelve runs on a copy of the RTL with the change
made by hand.

The reset value of the pin-cycle counter ``t`` in ``gbx_bank_schedule`` (bit 0 inverted, so
that ``t`` starts at 1). The offers are registered from the next count, so from the first
edge after the reset the mutant runs the same schedule one cycle ahead, and reads and writes
still never share a bank. The windows write whichever bank is offered and the reader issues
on ``pin_parity`` wherever the schedule stands, so every block is written and read in the
same order and only the cycle in which a word leaves moves, by up to about eight cycles. In
``skew_fast`` the first word after the alignment leaves at cycle 8,740 instead of 8,733. This
specification leaves the phase of ``t`` after a core reset free, and the rx clocks are
asynchronous to ``core_clk``, so no check written from it can tell the two apart. Every run
passes with the mutant, with the same alignment starts and no lost block.

The ``oh_push`` condition of the ``has_bad`` flags in the overhead rebuild of output 1
(inverted). The registered ``oh_num`` holds the number of the overhead block of the last
word taken, 0 for a word without one, and a window takes at most every other cycle. The
mutant therefore sets the CRC flag of the open queue entry one cycle after the push instead
of with it, and clears the flag of the next entry to be opened one frame early, just after
the entry before it has been opened. The early clear could only matter with all eight
entries in use, which needs port 2 seven frames (560 data blocks at R = 1) ahead of the
reader, and the 480-block rule drops the alignment before that. The late set holds the
``[OH, PAD]`` word of overhead block 3 for one more cycle when the reader is waiting for
port 2. With the mutant every run passes and puts out exactly the same words as without it,
only in other cycles in ``traffic`` and ``errors``. We count it as equivalent, because this
specification sets no latency for overhead words.

The rx reset of ``at_oh_q`` in the overhead locator (``rst_n`` stuck at 1, so that only a
disabled port clears it). The port enable synchronizer (``u_enable_sync``) takes the same
``rx_rst_pipe_n``, so the first rx edge of any rx reset also clears ``enabled``, which stays
low until at least the second edge after it, and the other arm of the same condition clears
``at_oh_q`` on the next edge. In the one cycle between, the locator is in search,
``word_valid`` is 0 and its registered outputs are reset, except ``block_slot``, which
travels with ``block_enter`` at 0 and is never written into the buffer. From the second edge
on the state is the same with and without the mutant, so no output of the partition can
differ, in ``test_mode`` too. This is a true equivalent that the sign-off proof did not
finish on the full design. All twelve runs put out the same words in the same cycles with
and without it.

Since the status handshake's repair, two more survive, both in the core side of the
handshake in ``gbx_port``. Each was run through the twelve runs in both simulators on a copy
of the RTL with the change made by hand. Every run passed but ``clock_stop`` with the first,
where the lock loss expected at status 0x02 after the stop of ``rx_clk_0`` did not come: the
run's timeline moves by a multiframe, and the stop then skips 3,606 blocks instead of 3,602
and leaves port 0 in frame lock. That expectation rests on the timeline, not on the
handshake, and is a weakness of the bench.

``stat_req_seen`` loaded inverted. The request's tag then toggles in every core cycle while
``stat_req`` is high, not once at its rise. An answer that first arrives in a cycle without a
match sets the stale flag, but ``stat_ack`` does not read that flag and rises one cycle later
with the same word, so a read with the rx clock running takes at most one core cycle more
(19 to 21 core cycles against 18 to 20, with the same 5 APB cycles of access phase, on a copy
of the RTL with the change made by hand). A bound on the read's time that holds at every phase
of the rx clock leaves the acknowledge up to 22.8 ns after the request, and the mutant's worst
case, about 23.8 ns, ends on the same APB edge, so no such bound can tell them apart. After a
cut read it takes a stale answer of the same address as the next mutant does.

``stat_req`` stuck at 0 in the tag's toggle condition, so that the tag never changes. Answers
are then told apart by their address alone, so the two differ only when an answer fetched for
an earlier request of the same address is seen during a new one, which needs a read cut while
``rx_clk`` stands after the rx side has taken the address and before it answers. With the
FETCH state pending at the stop, the answer is the word as it stood during the stop, which a
design that fetches on the first edge after the restart would also return; with SETTLE
pending it is one rx edge older, one or two blocks of status 0x20. Seen from the APB pins a
read's capture edge is known only to within its handshake, more than ten rx cycles, so no
check written from this specification can see that edge.

The 1.2 GHz top's draw leaves a third in the same repair: bit 0 of the state constant
inverted in ``state == FETCH`` of ``gbx_status_responder``, in the logic of ``read_address``.
The read address and tag are then loaded in IDLE and lag one request, so nearly every read
first gets an answer that does not match and needs a second handshake (41 to 46 core cycles
on a copy with the change made by hand). A check that a read with a steady rx clock ends
within 6 APB cycles of access phase, derived from the handshake's steps as at most 10 core
cycles plus 6 rx cycles from the access's arrival, failed eleven of the twelve runs on that
copy and passed all twelve on the RTL; it is not in the bench yet.

The same draw leaves two in the marks of the OMF transitions, each in one port. With
``next_frame == 5'd31`` stuck at 1 in ``step_early`` (``u_port1``), every fall in multiframe
lock is marked early, and a slip of 31 frames whose first transition is a fall is followed
at the next fall instead of at the rise, with one OMF error more at status 0x04. With the
mark's value outside multiframe lock stuck at late (``u_port2``), multiframe lock starts
with a late mark, and a single wrong OMF at frame 16 before the first rise moves the count.
The bench's slips are on port 3 after frame 5 and its single OMF errors come later in the
multiframe lock, so neither is reached. On a copy of the RTL with each change made in every
port, a slip of 31 frames after frame 21 of port 3 and a wrong OMF at frame 16 of port 2 right
after multiframe lock failed the ``lock_loss`` run (0x04 read 3 against 2, and words mispaired
on output 1); these cases are not in the bench yet.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - scan shift simulation
     - In ``shift``, a pattern shifted through each of the 25 chains on the final netlist
       comes out unchanged after the chain length.
   * - four-state simulation
     - After reset with all clocks running, no control output is unknown (``outj_valid``,
       ``outj_frame_start``, ``apb_pready``, ``apb_pslverr``, and in the partition
       ``eb_valid``, ``port_locked`` and ``stat_ack``).
   * - flat timing
     - Both levels linked with their parasitics. The worst boundary paths and the skew
       between partition port registers and the top flops (at most 50 ps).
   * - Gray pointer report
     - Delay (at most 0.8 ns) and spread (at most 150 ps) of every Gray bus on the routed
       database.
   * - floorplan and scan check
     - Utilization, keep-out, channel widths, pin sides, macro orientation, chains and
       routing layers of the placed design and the flow's settings.
   * - other targets
     - Each target above that sign-off does not measure, such as the SLVT share and the
       clock insertion delays.

Each script is seen to fail once on a bad input. A script that cannot run counts as failed.

RTL freeze
==========

The RTL is frozen at commit 68ff1bb, the last commit that changed ``rtl/``. Both levels were
taken from it to a routed layout and signed off in every mode and corner, and no report,
review finding or failing test since has called for a change. A later RTL change needs such
a reason, named in its commit message.
