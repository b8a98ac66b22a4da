Protocol models
===============

The order of blocks through the gearbox depends on two protocols: the deskew aligner, which
decides where each port's stream starts in the block store, and the bank schedule, which
decides when each block reaches the SRAM pins. We checked both with Murphi models before
the RTL was written. ``model/murphi/messages.m`` covers block order across the links at the
level of messages. ``model/murphi/store_pipeline.m`` follows the store cycle by cycle at the
pins, and ``model/murphi/store_pipeline_fast.m`` does the same for the 1.2 GHz grade, whose write
window registers the buffer word (see the last section). All three are run with
``make -C model model`` from the top of the repository, outside CI.

Block order model
-----------------

The far end sends the same block sequence on every link. Each port receives it with its own
delay, within the allowed skew, and tags every block with its position in that sequence.
A port that has multiframe lock writes its blocks into its elastic buffer, and the core
takes them from there. Lock changes reach the core as separate messages (``port_locked``
through its synchronizer), so a data block and a lock change from the same port can arrive
in either order. The core holds the aligner (idle, hunting or running), one ring per port
and the reader.

The environment can lose and regain lock, assert and release each rx reset, stop and
restart an rx clock, reset the core and re-enable the ports. Lock is regained only at a
multiframe start. Every receive in the core lists the messages that its state accepts, and
any other message is an error. For example, a lock rise while the core already has the
port locked, or a lock fall while it has the port unlocked, stops the check.

The model checks these properties:

* ownership: no block is written into a ring slot that the reader has not emptied;
* data: each output word holds blocks with the same tag from ports 2j and 2j + 1;
* order: each output carries consecutive tags, and its first word after alignment is the
  first block of a multiframe;
* alignment: once every port is locked and running within the skew, a second start-window
  timeout is an error;
* progress: from every state, a state in which the reader can deliver a word is reachable.
  A rule can switch further faults off, so the progress check can't rely on a reset or a
  lock loss to escape.

Scaling
~~~~~~~

Two ports form one output, which is the smallest case in which words are paired. The
relations between the sizes are kept: skew plus buffer latency fits in the start window,
the window is shorter than a multiframe less the skew, and the window is shorter than the
ring. The window counts block times of the far end, the model's stand-in for core cycles.

================================  ============================  =======
Item                              Design                        Model
================================  ============================  =======
Ports                             4 (two outputs)               2
Ring per port                     480 blocks                    8
Data blocks per multiframe        2560 R (2560 at R = 1)        4
Skew between ports                300 ns (234 blocks)           1
Elastic buffer                    12 rx words                   1 block
Start window                      400 core cycles (312 blocks)  2
================================  ============================  =======

The core takes every buffer word and every lock change within one block time, so no port
receives a new block while an older word or lock change is still waiting. Without that
rule a word could sit in a buffer across a whole relock, which the real buffer, drained at
0.5 words per cycle, never allows.

Left out
~~~~~~~~

Overhead positions and the reader's wait at them are left to the store model. A core reset
is taken as one step, in which every port drops lock and every buffer empties. A stopped rx
clock comes back without lock, level with the other ports. A real locator keeps frame lock
for up to five frames of a shifted stream and writes misframed blocks meanwhile, which no
gearbox can tell from good data. An rx reset while its clock is stopped and the APB side are
not modeled. A run with four ports passed 39 million states without finishing in four
minutes, so the model stays at two.

Store pipeline model
--------------------

Each rule is one core cycle, and ``t`` counts pin cycles modulo 8. The model holds four
write windows with eight staging slots each, keyed by bank, one ring per port, the reader,
its read address register and the three registers after the pins (crossbar, parity and
output). In each cycle the model does the following:

1. The reader decides from the state at the start of the cycle. It issues index i only when
   all four ports have written i in earlier cycles and t + 1 ≡ i (mod 2), so that i reaches
   the pins in a cycle with t ≡ i. At an overhead position it waits until the overhead is
   ready, which the model chooses freely.
2. The read address on the pins reads the four banks (i + 2p) mod 8.
3. Each port writes the staged block whose bank is on offer to it,
   ((t + 1) mod 2) + 2 ((p + floor(t / 2)) mod 4).
4. Staged blocks that missed their bank age by one cycle.
5. The windows take words from their buffers, at most every other cycle and one or two
   blocks each.

Port 0 takes zero, one or two blocks in any cycle that the handshake allows. Ports 1 to 3
take two blocks whenever they may, so they run at full rate against the ring limit. The
schedule treats every port alike, shifted by two banks and two cycles, so port 0 covers the
timing of every port. The model starts at every phase of ``t``.

The model checks R1 (no bank is read and written in one cycle), that no two ports write one
bank, that a read is on the pins only in a cycle with t ≡ i (mod 2), R4 (a staged block is
written within eight cycles, and no two staged blocks of one port need the same bank,
across the wrap too), ownership, output order with overhead words at their positions, and
progress as above.

Scaling
~~~~~~~

The ring is 16 blocks per port instead of 480. It must be a multiple of eight for the bank
pattern to continue across the wrap, and it must be longer than the eight-block window, or
the ring limit hides the tightest staging case (see below). An overhead word follows every
four indices instead of every 10 R. A ring of 8 runs in a few seconds but never reaches
that case.

Left out
~~~~~~~~

The rx side, block contents, parity errors and the overhead content are left out. A port
that would run a ring ahead of the reader drops alignment, which belongs to the block order
model, so here the window simply takes no such block. The registers after the pins are
plain delays without stalls and only carry the order to the output.

Results
-------

Both models pass at the sizes above, with four threads and ``-O2 -mcx16``.

===================  ==========  ===========  =========
Model                States      Rules fired  Run time
===================  ==========  ===========  =========
messages             544,188     2,938,996    4 s
store_pipeline       2,557,357   10,126,460   145 s
===================  ==========  ===========  =========

Every cover was hit: a port a ring ahead of the reader, a start-window timeout,
a block from a port that the core has unlocked, and a staging slot refilled in the cycle in
which it was written.

Each check was also seen to fail on a deliberately wrong copy of its model, made with a
one-line change that is not kept in the repository.

==============================================================  ==========================================
Wrong copy                                                      Failure
==============================================================  ==========================================
Start window 0                                                  second timeout with every port running
Start window 4 (one multiframe)                                 output pairs blocks of different indices
Overflow tested one block late                                  block overwritten before it was read
Lock fall ignored by the aligner                                hunting with a port unlocked
Timeout leaves the aligner idle                                 progress check fails
Any block taken while idle treated as an error                  error when words arrive before a lock rise
Write offered a read bank (t mod 2)                             read and write on one bank
Reader puts i on the pins when t ≡ i + 1 (issues at t ≡ i)      read and write on one bank
Ring of 20 blocks                                               two staged blocks need one bank
Take allowed a full ring ahead of the reader                    block overwritten before it was read
Ports offered ``floor(p / 2)`` instead of p                     two ports write one bank
Each bank offered once in 16 cycles                             staged block waited more than eight cycles
==============================================================  ==========================================

Decisions
---------

These rules were needed to make the models pass, and the specification takes them over.

1. The start window counts core cycles from the first port's start, whatever the ports
   deliver. A first version counted blocks of the first port instead. When that port's rx
   clock stopped just after its start, with ``port_locked`` still high, the window never
   expired. The other port then started a multiframe later, and the reader paired blocks of
   different multiframes.
2. The window must be longer than the skew plus the latency spread of the buffers and
   synchronizers, and shorter than a multiframe less the skew. The model passes with
   windows of one to three block times and fails at zero and at four, a whole multiframe.
   400 cycles against 300 ns plus up to 31 ns of buffer latency, and against 3.6 us of
   multiframe at R = 1, leaves margin on both sides.
3. Blocks from a port that the core sees unlocked, from a port that has not started, and
   all blocks while the aligner is idle are taken from the buffer and dropped. The first
   words after a relock can reach the core before the lock rise does, so alignment then
   starts at the following multiframe.
4. With every port locked and within the skew, alignment needs at most one retry. A retry
   is needed when the last lock rise falls between two ports' multiframe starts, so output
   begins by the second multiframe start.
5. A window may take block j only if j is less than r + 480, where r is the reader's next
   index to issue at the start of that cycle. Block r + 480 drops alignment and is not
   written. This is safe because block r + 479 enters staging at the end of the cycle and
   reaches the pins a cycle later at the earliest, after index r − 1 has been read.
6. After an alignment drop the aligner hunts again at once if the core still sees every
   port locked. It does not wait for a lock change.
7. ``port_locked`` stays low for more than a multiframe after a loss, because multiframe
   lock needs two OMF transitions to return, so the core never misses a fall. A rise cut
   short by an rx reset can be missed, which does no harm because the reset empties the
   buffer.
8. The reader counts only writes of earlier cycles when it decides to issue an index. There
   is no bypass from the write stage.
9. A staging slot that is written in a cycle may take a new block at the end of the same
   cycle. At the full take rate a block can miss its bank by one cycle, wait the full eight
   cycles, and leave in the cycle in which the block eight indices later arrives. If the
   slot were freed a cycle later, the window would have to stall the buffer.
10. The check that a multiframe start comes at the expected index never fires in the model,
    because no block is lost while lock is held. It stays as a guard against a buffer
    overflow on the rx side.

Bench tests
-----------

Each counterexample becomes a testbench run. The first two came from versions of the model
that were then corrected, and the rest from the wrong copies above.

===  ==================================================================================
ID   Test
===  ==================================================================================
M1   Stop ``rx_clk_0`` just after port 0's multiframe start while the aligner hunts, with
     ``port_locked`` held. The aligner must time out 400 cycles after port 0's start, and
     no word may leave before port 0 is restarted and relocked.
M2   Relock port 2 so that its first data words reach the core before ``port_locked``
     rises there. Those words are dropped, and alignment starts at the next multiframe
     with index 0 of every port in the first output word.
M3   Raise the last ``port_locked`` between the multiframe starts of ports 0 and 3, which
     are 200 ns apart. Exactly one timeout is expected, then alignment at the following
     multiframe start.
M4   Skew ports 0 and 3 by 500 ns. The aligner retries at every multiframe and never
     delivers a word.
M5   Stop ``rx_clk_3`` with lock held while the other ports run. Alignment drops when a
     port reaches 480 blocks ahead of the reader, before any block is overwritten, and
     ``ALIGN_LOSS`` counts it. No stale or mispaired word leaves.
M6   Make port 3 lose and regain lock within 300 ns. Alignment drops on the lock fall and
     returns after the relock, with no mispaired word.
S1   In every run, assert at each bank that no cycle has both a read and a write (R1), and
     that no two ports write one bank.
S2   Run across the 479 to 0 wrap with every port at the full take rate, asserting that no
     staged block waits more than eight cycles (R4).
S3   Hold the reader at an overhead position (overhead field late) until a port has taken
     index r + 479. That block is written without overwriting index r − 1, and the next
     block drops alignment.
S4   Take a word every other cycle so that a block misses its bank by one cycle. Its
     staging slot must be written and refilled in the same cycle without stalling the
     buffer.
===  ==================================================================================

Registered buffer word (1.2 GHz grade)
--------------------------------------

In the 1.2 GHz grade the write window registers every buffer word and counts, parses and
stages it in the cycle after its take (specification, section Registered buffer word). The
store pipeline model for this grade is the model above with that register added. Its sizes,
checks, cover and start phases are kept, and the model of the 1.0 GHz grade is left as
it was, so ``make model`` checks both grades.

Each window has a flag for a held word. It takes a word only while it holds none, which keeps
the handshake's one take every other cycle, and in the next cycle it stages the blocks at the
end of the cycle, as the 1.0 GHz window does in the take cycle. The ring limit is applied in
the staging cycle, against the reader's next index at the start of that cycle, so a take
looks ahead at the reader's issue decision of the same cycle. Port 0 chooses how many blocks
its word keeps only when the word is staged, because nothing reads the count before then.
Choosing it at the take gave 5.1 million states and took more than 300 s. A second cover
asks for a block staged one less than a ring ahead of the reader, the tightest case of the
limit.

Neither grade's model has the room flag of the handshake. The check that no two staged blocks
need one bank shows that both entries of a pair are free, or written in the same cycle,
whenever the pair is staged, so in the model a take never has to wait for room. We tried the
flag in two copies. Worked out for the old pair (the blocks being staged), the copy passes,
because no take relies on the flag to find its entries free. Worked out a cycle ahead from the
entries of the pair after the staged blocks, it holds back exactly the take whose entry would
be refilled in its write cycle, and the cover of that case is not hit. The same happens with
such a flag in the 1.0 GHz model.

The message model is not changed. It treats a take and the store of its blocks as one step,
and the register puts one core cycle between the two, the same for every port. A clear in
that cycle must drop the held word with the rest of the store, which the message model already
has as a take just before the clear. The aligner's start and its timer follow the
window by the same cycle, so the measured skew does not change, and the start window is 400
ns in both grades, the same number of block times.

The model passes with four threads and ``-O2 -mcx16``, inside the 300 s that ``make model``
allows each run. Both covers were hit.

=====================  ==========  ===========  =========
Model                  States      Rules fired  Run time
=====================  ==========  ===========  =========
store_pipeline_fast    3,832,306   15,255,752   248 s
=====================  ==========  ===========  =========

In a wrong copy, ports 1 to 3 moved their block counter in the take cycle and loaded the
entries from that counter in the next cycle, as a window would if only its counter kept the
old timing. The check fails after 96,878 states on ``output flows``. Their first word was
staged as indices 2 and 3, so index 0 was never written on those ports and the reader waited
for it.
