=====================
Verbena-GBX interface
=====================

The gearbox takes four PCS streams on its west edge and gives two 100G streams on its east
edge. Registers are reached through an APB slave on the south edge, next to the core clock
and the test pins. Every flop is clocked on the rising edge. The data path, the overhead
format and the lock rules are in the Verbena-GBX specification, in its sections Data path
and Overhead format and lock.

Top ports
=========

``N`` is 0 to 3 and ``j`` is 0 or 1. The pins of PCS N stand beside partition ``u_portN``,
and those of output 0 south of those of output 1.

======================  =====  ====  ==============  ===================================
Port                    Width  Dir   Clock           Side
======================  =====  ====  ==============  ===================================
``rx_clk_N``            1      in    clock           west
``rx_rst_n_N``          1      in    asynchronous    west
``pcsN_data``           132    in    ``rx_clk_N``    west
``pcsN_valid``          1      in    ``rx_clk_N``    west
``outj_data``           132    out   ``core_clk``    east, below the keep-out
``outj_valid``          1      out   ``core_clk``    east, below the keep-out
``outj_frame_start``    1      out   ``core_clk``    east, below the keep-out
``core_clk``            1      in    clock           south
``core_rst_n``          1      in    asynchronous    south
``apb_clk``             1      in    clock           south
``apb_rst_n``           1      in    asynchronous    south
``apb_paddr``           12     in    ``apb_clk``     south
``apb_psel``            1      in    ``apb_clk``     south
``apb_penable``         1      in    ``apb_clk``     south
``apb_pwrite``          1      in    ``apb_clk``     south
``apb_pwdata``          32     in    ``apb_clk``     south
``apb_prdata``          32     out   ``apb_clk``     south
``apb_pready``          1      out   ``apb_clk``     south
``apb_pslverr``         1      out   ``apb_clk``     south
``test_clk``            1      in    clock           south
``test_mode``           1      in    static          south
``scan_en``             1      in    static          south
``scan_in``             25     in    ``test_clk``    south
``scan_out``            25     out   ``test_clk``    south
======================  =====  ====  ==============  ===================================

A PCS word holds two blocks, the earlier in bits 65 to 0, and counts only while
``pcsN_valid`` is high. An output word ``outj_data`` holds block ``i`` of port ``2j`` in bits
65 to 0 and block ``i`` of port ``2j + 1`` in bits 131 to 66, or an ``[OH, PAD]`` word.
``outj_frame_start`` is high on the word that carries 100G overhead block 1.
``out0_valid`` and ``out1_valid`` are always equal. While ``outj_valid`` is low,
``outj_data`` is not defined and ``outj_frame_start`` is 0. Data come out only while all
four ports are enabled, locked and aligned.

Partition ports
===============

``gbx_port`` has one parameter, ``EB_DEPTH`` (rx words in the elastic buffer, default 14,
even, 8 to 14), which the top leaves at its default. Every ``core_clk`` input and output is
registered inside the partition.

=================  =====  ====  ==============  =====
Port               Width  Dir   Clock           Side
=================  =====  ====  ==============  =====
``rx_clk``         1      in    clock           west
``rx_rst_n``       1      in    asynchronous    west
``pcs_data``       132    in    ``rx_clk``      west
``pcs_valid``      1      in    ``rx_clk``      west
``core_clk``       1      in    clock           east
``core_rst_n``     1      in    asynchronous    east
``eb_data``        152    out   ``core_clk``    east
``eb_valid``       1      out   ``core_clk``    east
``eb_ready``       1      in    ``core_clk``    east
``port_locked``    1      out   ``core_clk``    east
``stat_req``       1      in    ``core_clk``    east
``stat_addr``      6      in    ``core_clk``    east
``stat_ack``       1      out   ``core_clk``    east
``stat_rdata``     32     out   ``core_clk``    east
``port_enable``    1      in    ``core_clk``    east
``oh_repeat``      10     in    ``core_clk``    east
``test_mode``      1      in    static          east
``scan_en``        1      in    static          east
``scan_in``        4      in    ``test_clk``    east
``scan_out``       4      out   ``test_clk``    east
=================  =====  ====  ==============  =====

``port_locked`` is the port's multiframe lock, synchronized onto ``core_clk``, and is low
while the core side of the elastic buffer is held. ``scan_out`` is tied to 0 in the RTL, and
the flow stitches the chains.

Elastic buffer word
-------------------

``eb_data`` carries one rx word. Only data blocks are marked valid, because overhead blocks
end in the partition, and every word carries at least one valid block. Overhead blocks are at
least eleven blocks apart, so a word has at most one overhead block in front of it.

===========  ==============  ===============================================================
Bits         Field           Meaning
===========  ==============  ===============================================================
65:0         ``blk0``        first block of the rx word
131:66       ``blk1``        second block
133:132      ``valid``       the block is a data block to store (bit 132 for ``blk0``)
137:134      ``slot0``       calendar slot (0 to 9) of ``blk0``
141:138      ``slot1``       calendar slot of ``blk1``
143:142      ``mfs``         the block is the first data block after a multiframe start
                             (bit 142 for ``blk0``)
144          ``oh_valid``    an overhead block was removed just before the first valid block
147:145      ``oh_num``      index ``n`` (0 to 7) of that overhead block
148          ``oh_c``        C of the current frame, from block 1
149          ``oh_cr``       CR of the current frame, from block 2 (the previous frame's for
                             ``n`` = 0)
150          ``oh_ca``       CA, likewise
151          ``oh_crc_bad``  with ``n`` = 2, the CRC-16 of this frame failed, else 0
===========  ==============  ===============================================================

``eb_valid`` and ``eb_data`` are flop outputs, and a word holds until it is taken. The top
takes the word with a one-cycle ``eb_ready`` pulse in a cycle in which ``eb_valid`` is high.
Because ``eb_ready`` is registered inside the partition, the taken word is still shown in the
next cycle, and the next word appears two cycles after the take at the earliest. The top
therefore never raises ``eb_ready`` in two consecutive cycles, or while ``eb_valid`` is low.

Status port
-----------

Partition registers are read through the status port. The map is read only, and every
counter is 16 bits and saturating unless the table says otherwise. Counters clear only on
rx reset. The fields marked extracted are taken only from frames whose CRC passed.

==============  ==========================================================================
Address         Content
==============  ==========================================================================
0x00            [0] frame lock, [1] multiframe lock, [2] port enabled (synchronized),
                [3] C, [4] CR, [5] CA, [6] RPF (bits 3 to 6 extracted)
0x01            CRC errors, one per checked frame that fails while in frame lock
0x02            frame lock losses by the miss rule (not by disable or reset)
0x03            overhead block 1 misses while in frame lock
0x04            OMF errors while in multiframe lock
0x05            [19:0] group number (extracted)
0x06            [7:0] instance number (extracted)
0x07            buffer overflows, one per word dropped because the buffer was full
0x08 to 0x0F    PHY map word ``k``, bits ``32k + 31`` to ``32k`` (extracted)
0x10 to 0x14    calendar A word ``k``, slot ``2k`` in [15:0], slot ``2k + 1`` in [31:16]
                (extracted)
0x18 to 0x1C    calendar B, likewise
0x20            data blocks written into the buffer, 32 bits, wrapping
others          0
==============  ==========================================================================

The status handshake is four-phase and level based:

1. The register file raises ``stat_req`` only after it has seen ``stat_ack`` low, and holds
   ``stat_addr`` from then until ``stat_req`` falls.
2. The partition brings ``stat_req`` across a synchronizer onto ``rx_clk``, captures the
   addressed value in one rx cycle, and raises its acknowledge, which comes back through a
   synchronizer as ``stat_ack``. ``stat_rdata`` holds while ``stat_ack`` is high.
3. The register file takes ``stat_rdata`` in a cycle with ``stat_ack`` high and lowers
   ``stat_req``. The rx side lowers its acknowledge when it sees the request low.
4. The rx side serves a request only while the synchronized request stays high. If the
   request falls first, the answer is dropped. While its rx reset is asserted the
   acknowledge is 0 and nothing is served.
5. Each rise of ``stat_req`` gets a new tag inside the partition, and the rx side's answer
   carries the address and tag that it was fetched for. The partition raises ``stat_ack``
   only for an answer whose address and tag match the request. A request that falls while
   ``rx_clk`` stands is never seen to fall on the rx side, which answers it once the clock
   runs again. Such an answer does not match, so the partition holds the request low on the
   rx side until the answer falls, and the rx side then serves the request in hand.

A status read normally takes about 20 core cycles. The register file counts 256 core cycles
from the access's arrival (the first core cycle in which it sees the bus request for a
``PORTp_STAT`` address). The count includes the wait for ``stat_ack`` to be seen low. If
``stat_ack`` has not been seen high by the end of it, the access ends with an error
(``apb_pslverr``) and ``stat_req`` falls.

APB registers
=============

Addresses are byte addresses of 32-bit registers. Unused bits read as 0 and ignore writes,
and a write to a read-only register completes without error and has no effect. In an RW1C
register a write of 1 clears the bit and a write of 0 leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 20 17 8 10 45

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [3:0] ``port_enable``
   * - 0x004
     - OH_REPEAT
     - RW
     - 0x3FF
     - [9:0] R, 1 to 1023 (a write of 0 stores 1)
   * - 0x008
     - STATUS
     - RO
     - 0x0
     - [3:0] ``port_locked``, [4] aligned
   * - 0x00C
     - GROUP
     - RW
     - 0x0
     - [19:0] group number
   * - 0x010
     - INSTANCE
     - RW
     - 0x0
     - [7:0] output 0 instance number, [15:8] output 1
   * - 0x014
     - ALIGN_LOSS
     - RO
     - 0x0
     - [15:0] alignment drops, saturating
   * - 0x018
     - ALARM
     - RW1C
     - 0x0
     - [3:0] lock lost on port ``p``, [4] alignment lost, [5] parity error, [6] skew timeout
   * - 0x020 to 0x03C
     - PHY_MAP0 to 7
     - RW
     - 0x0
     - PHY map bits ``32k + 31`` to ``32k``
   * - 0x040 to 0x064
     - CAL0_A0 to 9
     - RW
     - 0x0
     - output 0 calendar A, slot ``2k`` in [15:0], slot ``2k + 1`` in [31:16]
   * - 0x068 to 0x08C
     - CAL0_B0 to 9
     - RW
     - 0x0
     - output 0 calendar B, likewise
   * - 0x090 to 0x0B4
     - CAL1_A0 to 9
     - RW
     - 0x0
     - output 1 calendar A, likewise
   * - 0x0B8 to 0x0DC
     - CAL1_B0 to 9
     - RW
     - 0x0
     - output 1 calendar B, likewise
   * - 0x0E0 to 0x0FC
     - PARITY_ERR0 to 7
     - RO
     - 0x0
     - [15:0] parity errors in bank ``k``, saturating
   * - 0x400 + 0x100p + 4a
     - PORTp_STAT
     - RO
     - see status
     - status address ``a`` (0 to 63) of partition ``p``

``aligned`` rises when the last of the four multiframe starts has come within 400 core
cycles of the first, and falls when alignment is dropped. ``ALIGN_LOSS`` counts every fall
of ``aligned`` other than by core reset. An attempt that times out before alignment is not
counted.

``ALARM`` keeps the events that a poll of ``STATUS`` and the counters can miss: a short loss
between two polls, or one more error on a saturated counter. Its bits are set on
``core_clk`` as follows, and stay set until software writes 1 to them:

* bit ``p`` (0 to 3) at every fall of ``port_locked`` of port ``p`` while its
  ``port_enable`` is 1, so a loss of lock and an rx reset of an enabled port set it, and a
  port that software disables does not (a fall in the core cycle of the write that clears
  ``port_enable`` still counts, since the register holds its old value in that cycle)
* bit 4 at every fall of ``aligned`` that ``ALIGN_LOSS`` counts, also once the counter has
  saturated
* bit 5 at every parity error that a ``PARITY_ERRk`` counts, in any bank, also once that
  counter has saturated
* bit 6 (release 1.3) whenever the aligner gives up an attempt because its skew timer has
  reached the 400-cycle limit (480 cycles in the 1.2 GHz grade) and not every port has started, also when a lock loss or a
  fault comes in the same cycle. An attempt dropped for a lock loss or a fault before the
  limit, and the loss of an alignment once reached, do not set it. The bit is set two core
  cycles after the cycle of the abandon.

For example, software that finds ``ALARM`` at 0x11 reads ``STATUS`` and ``ALIGN_LOSS`` to
see whether port 0 and the alignment are back, then writes 0x11 to clear both bits. ``ALARM``
is new in release 1.1. In release 1.0 its address ends with ``apb_pslverr``.

Bit 6 tells a group whose skew is beyond the window from one that is still locking. With
every port locked and ``aligned`` low, a set bit 6 means that the last multiframe start came
more than 400 core cycles after the first, so the aligner keeps trying at each multiframe and
``ALIGN_LOSS`` does not move. For example, with port 3 held 500 blocks late, software reads
``STATUS`` at 0x0F and ``ALARM`` at 0x40, writes 0x40, and reads 0x40 again one multiframe
later, because each new attempt times out too. The first attempt after the last port locks
usually times out as well, so software clears bit 6 once ``STATUS`` shows every port locked
and reads it again a multiframe later. Writes of 1 to bit 6 clear it, a timeout in the cycle
of that write keeps it, and a core reset clears it. Rx and APB resets leave it.
Bit 6 is new in release 1.3 and reads 0 in earlier releases.

A transfer ends with ``apb_pslverr`` and no effect in these cases:

* the address is not in the table (0x01C, 0x100 to 0x3FC, 0x800 and above)
* ``apb_paddr[1:0]`` is not 0
* it reads ``PORTp_STAT`` and the partition has not answered within the 256-cycle limit
* the core is in reset as seen on ``apb_clk``

APB transfers
-------------

The slave follows APB with wait states. ``apb_pready`` is high in the last cycle of the
access phase, and ``apb_prdata`` and ``apb_pslverr`` are valid only in that cycle and 0 in
every other. One transfer is handled at a time. A register access normally takes four to six
``apb_clk`` cycles of access phase, and a status read one or two more. The longest transfer
is a status read that runs into the 256-cycle limit, about 31 cycles, so the testbench takes
a transfer still open after 40 cycles of access phase as hung.

The bridge hands each access to the register file with a second four-phase handshake:

1. The bridge raises its request in the first cycle of the access phase, once it has seen
   the acknowledge low, and holds address, write flag and write data while the request is
   high.
2. The register file sees the request through a synchronizer. It performs a register
   access once, in the cycle of arrival, then raises its acknowledge with read data and
   error held stable.
3. The bridge sees the acknowledge through a synchronizer, ends the APB transfer and lowers
   its request. The register file lowers its acknowledge when it sees the request low.
4. If the request falls before the acknowledge rises, the register file drops the answer. A
   register write already made stays made.
5. While the bridge sees the core in reset, its request stays low and each transfer ends in
   the cycle after its setup phase, with ``apb_pslverr``.

Resets
======

Each reset is asserted asynchronously and released through the domain's reset synchronizer
and two plain flops. The logic of a domain is reset on the third edge of its clock after its
reset falls and runs again from the seventh edge after it rises. The holds of the elastic
buffers act at once. What a reset of each domain alone does is described in the Verbena-GBX
specification, in its section Clocks and resets.

.. list-table:: Values in reset
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Ports and state
   * - ``core_rst_n``
     - ``outj_valid`` and ``outj_frame_start`` are 0, and ``outj_data`` is not defined. The
       registers take the reset values of the table above, so every port is disabled and
       ``ALARM`` is 0. In each partition ``eb_valid``, ``port_locked`` and ``stat_ack`` are
       0, and the write side of the buffer is held. The bridge ends transfers with
       ``apb_pslverr``.
   * - ``rx_rst_n_N``
     - Port N's lock, counters and extracted fields are 0 and its acknowledge is low. The
       core side of its buffer is held, so its ``eb_valid`` and ``port_locked`` are 0, and
       both outputs go idle within 10 ns of the fall of ``rx_rst_n_N``. ``ALARM`` keeps its
       bits, and the fall of ``port_locked`` sets bit N if the port is enabled.
   * - ``apb_rst_n``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and the bridge's request is
       low. The register file and the core keep running.

``core_rst_n`` must stay low for at least 30 ns (three ``apb_clk`` periods). The bridge can
take up to about 30 ns to drop a request that was under way when the reset fell, and a
shorter pulse can let the register file see that request again after the reset and repeat a
write. A sweep of pulse widths in four-state simulation showed the repeat for pulses of
22 ns or less and never from 23 ns, without metastability or wire delay, so the rule keeps a
margin of about 7 ns.

``apb_rst_n`` must stay low for at least one ``apb_clk`` period (10 ns). A shorter pulse can
let the first transfer after it take the answer of the transfer that the reset cut.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Run
   * - APB transfer while the core is in reset
     - The bridge sees the reset within two ``apb_clk`` edges of ``core_rst_n`` falling.
       From then on each transfer ends in the cycle after its setup phase with
       ``apb_pslverr`` and no effect. A transfer already under way ends normally or with
       ``apb_pslverr``, and whatever it wrote is cleared by the reset.
     - ``core_reset``
   * - APB transfer in the first cycle after ``core_rst_n`` rises
     - The register file runs before the bridge can see the release. A transfer whose setup
       phase starts in the first or second ``apb_clk`` cycle after the rise either ends with
       ``apb_pslverr`` and no effect, or is served normally, never partly. From the third
       cycle on every transfer is served.
     - ``core_reset``
   * - APB reset during a transfer
     - The transfer gets no answer. If the access had reached the register file it takes
       effect once, otherwise not at all, and its answer is dropped. The next transfer gets
       its own answer.
     - ``apb_reset``
   * - APB transfer in the first cycle after ``apb_rst_n`` rises
     - It is held with ``apb_pready`` low until the bridge runs, from the seventh
       ``apb_clk`` edge after the rise, and has seen the acknowledge low. It is then served.
     - ``apb_reset``
   * - Status read of a port in rx reset
     - Nothing is served while the reset lasts. If the rx side leaves reset within the
       256-cycle limit, the read is served and returns the reset values, otherwise it ends
       with ``apb_pslverr``. A read that starts in the first cycle after ``rx_rst_n`` rises
       also returns the reset values, except 0x00 bit 2, which may already show the enable.
     - ``rx_reset``
   * - Status read of a port whose rx clock is stopped
     - It ends with ``apb_pslverr`` 256 core cycles after its arrival, including when
       ``stat_ack`` is stuck high and ``stat_req`` never rises. Reads of the other ports are
       served. A read that starts while the clock stands and sees it run again within its
       limit returns the value at its own address or ends with ``apb_pslverr``, also after
       a read that the limit or an APB reset cut while the clock stood.
     - ``clock_stop``, ``apb_reset``
   * - A bank offered to a port while a read is pending on it
     - Never. Read and write banks differ in parity in every pin cycle, and no bank is
       offered to two ports.
     - every run
   * - ``ALARM`` event in the core cycle of a write that clears its bit
     - The bit stays set. The write clears only bits without an event in that cycle.
     - ``errors`` (a lock loss of port 0), and the register file's own bench for every bit
   * - Back-to-back writes to one register
     - They take effect in order, and a later read returns the last value.
     - ``traffic``
   * - Read of ``STATUS``, a counter or a status field while hardware updates it
     - The value before or after the update. The order is free, and a counter is never torn.
     - ``traffic``
   * - Write of ``GROUP``, ``INSTANCE``, ``PHY_MAP`` or a calendar register during traffic
     - It shows in every 100G overhead block that carries the field and leaves after the
       transfer ends. The CRC is computed over the blocks as sent, so it always matches
       them.
     - ``calendar``
   * - Calendar switch at the far end
     - C, CR and CA of output ``j`` are those that port ``2j`` received in the matching
       frame, so the 100G C flips on that frame. Those of port ``2j + 1`` appear only in its
       status. Where block 1 of that frame was not recognised, C is the bit at its position
       when the frame passes its CRC, and free when the 100G CRC-16 is sent inverted.
     - ``calendar``
   * - Received frame of port ``2j`` fails its CRC
     - The frame's fields are not extracted, and the matching frame on output ``j`` carries
       its CRC-16 with all 16 bits inverted.
     - ``errors``
   * - ``OH_REPEAT`` written while a port is enabled
     - The register takes the value, but an enabled partition keeps its copy and the reader
       keeps the R it took at the last alignment start, so traffic goes on unchanged. At the
       next alignment start the reader takes the new R while the ports keep the old one, the
       first multiframe-start check fails (or the 480-block rule fires first), and alignment
       is tried again at every multiframe. Output words in between are not defined. Software
       must disable all four ports before changing R. A port disabled and enabled again
       alone takes the new R and does not lock while its stream keeps the old one.
     - ``lock_loss``
   * - ``port_enable`` cleared while aligned
     - The locator goes back to search and ``port_locked`` falls, so alignment drops,
       both outputs go idle within 30 ns of the end of the write and ``ALIGN_LOSS`` counts
       one. The port counts no lock loss.
     - ``traffic``
   * - Parity error
     - The block is replaced by the error control block, and ``PARITY_ERRk`` of the bank it
       was read from counts one per block, whichever half failed.
     - proof of the read lane (not reachable from the ports)
   * - Buffer full (core side not taking)
     - The rx word is dropped and counted at status 0x07. The port's blocks are then
       shifted against the others until its next multiframe start, where alignment drops.
       Output words in between are not defined.
     - ``clock_stop``
   * - Slip within a port's stream
     - The locator keeps the old positions until two frames with a wrong OMF drop
       multiframe lock, five misses drop frame lock, or the multiframe start moves by one
       frame. Alignment then drops. Output words between the slip and the drop are not
       defined. A slip of a whole number of
       multiframes is not seen. Alignment stays, and the port's blocks stay paired with
       another multiframe's.
     - ``lock_loss``

1.2 GHz grade
=============

Release 1.4 runs ``core_clk`` at 0.833 ns. The ports, pins, widths, the other clocks and every
handshake are as above. Three things differ at the ports, each in core cycles:

* The skew window is 480 core cycles, the same 400 ns as the 1.0 GHz grade's 400 cycles, so
  ``ALARM`` bit 6 sets when the last multiframe start comes more than 480 core cycles after the
  first.
* The write window registers each buffer word before it stages the word's blocks, so every
  block reaches the outputs one core cycle later than in the 1.0 GHz grade's pipeline, for
  every port alike. The partition's handshake and its take rate of one word every other cycle
  do not change.
* The outputs carry the same line rate, 0.781 words per ns each, which is 0.651 words per core
  cycle. Each ``outj_valid`` is therefore high in about 65% of core cycles, against 78% at 1.0
  GHz.

The status limit stays 256 core cycles, 213 ns, against status reads of 16 to 19 ns.

