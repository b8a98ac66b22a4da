020 Test clock budget, core pin alignment and the partition's own bench
=======================================================================

Run 019 left two misses in the flat timing check. In ``func`` the port registers stood 54
to 59 ps from the top flops they talk to at SS, against R6's 50 ps. In ``shift`` at FF the
functional inputs of ``u_port0``'s rx-side synchronizers missed hold by 24.3 ps, because the
ECO stage had balanced the test clock at each partition's two pins at SS only, and the gap
moved with the corner.

Partition
---------

The partition's shift constraints now give each clock pin its own clock (``test_clk`` at
``core_clk``, ``test_clk_rx`` at ``rx_clk``) and put the top's budget for the gap between
their arrivals on every path between the two as inter-clock uncertainty. The flow repairs
hold in both modes at once, after the tree and again at global route. With a budget of 40 ps
the first repair found the crossings 38 ps short at FF:

::

   [INFO FLW-0990] hold before, slow 40.6 ps, fast 15.0 ps, shift_slow 4.0 ps, shift_fast -38.1 ps
   [INFO FLW-0991] hold after, slow 40.6 ps, fast 15.0 ps, shift_slow 40.6 ps, shift_fast 15.0 ps

A hold margin of 25 ps took 4,115 buffers on the scan links (16% of the area) and stopped at
the buffer limit, so the margin is 15 ps. Sign-off then missed hold by 2.0 ps on one path,
``scan_in[0]`` to ``u_input.word_data[1]/SI``, whose capturing flop stands 19 ps behind the
register that the port budget counts from. A repair round on the router's own extraction
after detailed routing (95 hold buffers) closed it. The partition's own bench came in at the
same time (see the specification's verification plan) and serves as its main bench.

Top
---

Three changes went into the tree step. Only nets that end on registers are widened for
clock slew, since widening trunk buffers had moved the tree against the partition pins.
Each partition's core pin is checked against the middle of the top flops that its port
registers talk to, with the insertion that the partition's views give. The rx mux's test
input is joined to the core tree on the branch to the partition's core pin, instead of to
the test clock's own wire, so that both pins hang on one branch.

The first layout met R6 at both corners (29 to 37 ps at SS) and had gaps of -4 to +28 ps at
SS. The second was built on the partition with the new hold repair; its tree step moved
``u_port0``'s core pin up one buffer on an estimated offset of 11 ps, and flat timing then
read 54.7 ps at ``u_port0``, 27 ps the other way. A move is one buffer stage, about 20 ps, and
the estimate was up to 20 ps off, so pins within 20 ps of the middle now stay. On the third
layout the gaps were +35 to +49 ps at SS on sign-off's extraction, against +8 to +50 ps on
placement estimates. The ECO stage moved the taps onto the core clock mux's own output,
whose four long wires then slowed the whole core tree from 390 to 507 ps of insertion, and a
reset path into the partitions missed its 800 ps bound by 25 ps. Taps are now held to the
outputs of tree buffers.

A budget of 60 ps covered those gaps, and the fourth layout met every flat timing check,
but the partition's hold padding for it put the read pointer bits at 409 ps and their spread
at 160 ps at SS, against 150:

::

   u_port0/u_eb.read_gray              5     408.8         4      160.3
   FAIL u_port0/u_eb.read_gray: spread 160.3 ps, over 150 ps

The bits were within 20 ps of each other. The spread is the rise, fall and derate of one
padded path, so it follows the padding, and the budget went back to 40 ps. The fifth layout
is the partition with 40 ps and the top built on it, which is the third top again.

Final layouts
-------------

::

   [INFO FLW-0981] u_port1: rx pin +43.4 ps (slow) and +35.4 ps (fast) from the core pin in shift
   [WARNING FLW-0983] u_port1: the test clock gap is over the partition's budget of 40 ps
   [INFO FLW-0981] u_port2: rx pin +49.4 ps (slow) and +40.2 ps (fast) from the core pin in shift

   u_port0/u_eb.read_gray              5     339.0         3      139.7

==========================================  ==============  ==============
Flat timing (top and four partitions)       Run 019         Run 020
==========================================  ==============  ==============
func SS setup, hold (ps)                    +119.6, +35.9   +65.4, +39.3
func FF hold (ps)                           +7.8            +5.5
shift SS hold (ps)                          +6.7            +39.3
shift FF hold (ps)                          -24.3           +5.5
port register skew, SS (ps)                 53.9 to 58.7    26.7 to 41.0
port register skew, FF (ps)                 21.4 to 25.3    33.2 to 39.2
test clock gap, SS (ps)                     not measured    +34.9 to +49.4
test clock gap, FF (ps)                     not measured    +27.7 to +40.2
read pointer spread, SS (ps)                81.5            139.7
==========================================  ==============  ==============

Every own timing check passes on these layouts: flat timing in both modes at SS and FF, the
clock trees, the Gray pointers and the SLVT share. The test clock gap at SS is over the
partition's 40 ps budget by up to 9.4 ps, which the partition's own shift hold margin
covers (flat timing meets it with 39.3 ps at SS and 5.5 ps at FF). That item stays in
signoff/pending. The whole sign-off runs of both levels are those of the clean rebuild in
run 021.
