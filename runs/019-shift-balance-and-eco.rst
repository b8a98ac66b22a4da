019 Test clock balance, wide clock leaves and the ECO stage at the top
=======================================================================

Run 018's top passed its sign-off, but the project's flat timing check, which links the top
and the four partitions with their extracted wires, missed hold in shift mode by 96 ps:

::

   u_port3/u_eb.u_read_gray_sync.sync_reg[2]$_DFF_P_/D   required 501.93  actual 405.74  -96.19 (VIOLATED)
     launch  u_port3/u_eb.read_gray[2]   clock network delay 303.6
     capture u_port3/u_eb.u_read_gray_sync.sync_reg[2]   clock network delay 490.7

In shift the test clock drives both trees of each partition, so the core-to-rx synchronizer
inputs become paths of one clock. The tree step had set the delay on the test clock's way
into each rx mux from the functional clocks (four buffers, about 130 ps), but the test
clock's own wire to the port strip already made the rx pins late.

Three layouts followed. The tree step now probes the test clock itself: it delays the test
clock into the core and APB muxes by two buffers where the rx pins are late, and gives a
partition whose rx pin is then early a buffer of its own. On the first of them the sign-off's
clock check failed on seven pins (``slew/func/TT: 68.882 ps (at most 60)``), behind one
``BUFx8`` leaf whose flops placement had spread along the gap between ``u_port1`` and
``u_port2``, over 60 um. Leaves whose sinks span more than 40 um now get a ``BUFx16f``
(133 buffers). The second layout passed every sign-off check except one shift hold path at FF
(-0.4 ps, ``u_apb.request`` into the register file's request synchronizer), which the flow
never repairs, since the functional constraints give that crossing no hold check. The ECO
stage now repairs hold under the shift constraints as well.

Extracted, the core pins still arrived 39 to 84 ps after the rx pins, because placement
estimates put the long core tree early. The ECO stage therefore measures the gap again on
sign-off's parasitics and adds a buffer for every 35 ps into the rx mux's test input:

::

   [INFO FLW-0981] u_port0: core pin 39.1 ps after the rx pin in shift, 1 buffers into u_rx_clk_mux0.u_clock_select/A2
   [INFO FLW-0981] u_port1: core pin 84.1 ps after the rx pin in shift, 2 buffers into u_rx_clk_mux1.u_clock_select/A2
   [INFO RSZ-0032] Inserted 174 hold buffers.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 160 hold buffers.
   [INFO FLW-0980] 628 nets rerouted

=================================  =========  ==========  ===========  ==========  =========
Figure                             Run 018    Probe       Probe and    ECO,        ECO with
                                              alone       wide leaves  hold only   balance
=================================  =========  ==========  ===========  ==========  =========
Sign-off verdict                   PASS       FAIL (1)    FAIL (2)     PASS        PASS
Flat timing, shift SS hold (ps)    -96.2      met         -23.2        not run     met
Flat timing, shift FF hold (ps)    -83.7      -21.4       -4.4         not run     -24.3
Flat timing, func SS and FF        met        met         not run      not run     R6 (3)
=================================  =========  ==========  ===========  ==========  =========

(1) TT clock slew on seven pins. (2) Shift hold at FF, -0.4 ps. (3) Port registers 54 to 59
ps from the top flops at SS, against 50; setup and hold met.

Both ECO columns start from the layout of the third column. The balance is made at SS, and
at FF ``u_port0``'s rx side is then late enough to miss hold by 24 ps on the functional inputs of its synchronizers, which
``scan_en`` deselects in shift. The wider leaves also moved the core tree, and the port
registers now stand 54 to 59 ps from the top flops they talk to (R6 asks for 50). Both stay
open in signoff/pending.

A clean clone of commit e763523 then ran ``make signoff``: it rebuilt the partition to the
same layout, the top to the same routed database and the same ECO, gave SIGNOFF PASS at both
levels, and its own checks failed only on the two flat timing items above, with the same
figures (58.7 ps of port register skew at ``u_port0``, -24.3 ps of shift hold at FF). An
earlier clean rebuild had given the partition the scan-enable repair after global routing,
which its signed-off layout never had, and the top then missed shift hold at the PCS inputs
by 51 ps; that repair now runs only at the top.

