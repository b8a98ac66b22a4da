# Release 1.3: testbench changes for ALARM bit 6, skew timeout, in every run of the top
# testbench, resets in a timed-out phase of lock_loss, and the new input and its cases in the
# register file testbench.
# Applied with patch -p1 to the patched copy of release 1.2, after eco/skew_alarm/rtl.patch.
--- a/tb/gbx_tb.sv
+++ b/tb/gbx_tb.sv
@@ -25,6 +25,7 @@
   // ALARM bits above the four lock-lost bits
   localparam logic [31:0] ALARM_ALIGN = 32'h10;
   localparam logic [31:0] ALARM_PARITY = 32'h20;
+  localparam logic [31:0] ALARM_SKEW = 32'h40;
 
   // Partition status addresses
   localparam int ST_STATE = 6'h00;
@@ -389,7 +390,10 @@
   task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
     logic [31:0] data;
     apb_read(address, data);
-    if ((data & mask) !== (expected & mask)) begin
+    if (address == ALARM && mask[6] && data[6] !== expected[6]) begin
+      fail($sformatf("ALARM skew timeout bit %b, expected %b: got 0x%02h, expected 0x%02h (mask 0x%02h)", data[6],
+                     expected[6], data, expected, mask));
+    end else if ((data & mask) !== (expected & mask)) begin
       fail($sformatf("APB read of 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
     end
   endtask
@@ -713,7 +717,8 @@
     for (int bank = 0; bank < 8; bank++) begin
       expect_read(PARITY_ERR0 + 12'(4 * bank), 0);
     end
-    expect_read(ALARM, 0);
+    // Port 2 is the latest and locks last, on its own start, so the first attempt timed out
+    expect_read(ALARM, ALARM_SKEW);
     apb_write(ALARM, 32'hFFFF_FFFF);
     expect_read(ALARM, 0);
     expect_error(0, 12'h01C);
@@ -806,7 +811,7 @@
     run_traffic(1500.0);
     expect_read(STATUS, 32'h1F);
     expect_read(ALIGN_LOSS, 1);
-    expect_read(ALARM, 0);
+    expect_read(ALARM, ALARM_SKEW);
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
       check_port_counters(port);
@@ -843,6 +848,9 @@
     if (figure < 3125) begin
       fail($sformatf("throughput %0d blocks per 1000 cycles, below 3125", figure));
     end
+
+    // Port 2 locks last, so the first attempt timed out
+    expect_read(ALARM, ALARM_SKEW);
   endtask
 
   // Data positions below position k
@@ -904,6 +912,9 @@
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_EB_OVERFLOW, 0);
     end
+
+    // The latest port locks last and starts alone, so the attempt before the alignment timed out
+    expect_read(ALARM, ALARM_SKEW);
   endtask
 
   // Every rx clock 20% fast for a while, which no PHY does, so that each window takes a word
@@ -962,9 +973,15 @@
   // before it). Both clocks are exact, so port 0's lock falls at the same distance from the
   // core cycle of the write every time. ALARM is read after the write, then cleared, and the
   // port relocks.
+  // Port 2 is a ring behind here, so every attempt times out, 400 cycles after port 0's start
+  // and again 400 cycles after port 2's. We write 1800 ns before port 0's next start, after
+  // both, so bit 6 is set again at every read unless the write itself cleared it.
   task automatic write_against_rx_reset(logic [11:0] address, logic [31:0] data, int offset,
                                         output logic [31:0] alarm);
     logic [31:0] status;
+    logic [31:0] skew_bit;
+    skew_bit = address == ALARM && data[6] ? 32'h0 : ALARM_SKEW;
+    wait_before_start(4'b0001, 1800.0);
     fork
       apb_write(address, data);
       begin
@@ -976,10 +993,13 @@
       end
     join
     apb_read(ALARM, alarm);
-    if ((alarm & ~32'h1) != 0) begin
+    if (alarm[6] !== skew_bit[6]) begin
+      fail($sformatf("ALARM skew timeout bit %b, expected %b: got 0x%02h after an rx reset of port 0", alarm[6],
+                     skew_bit[6], alarm));
+    end else if ((alarm & ~(ALARM_SKEW | 32'h1)) != 0) begin
       fail($sformatf("ALARM 0x%02h after an rx reset of port 0", alarm));
     end
-    apb_write(ALARM, 32'h3F);
+    apb_write(ALARM, 32'h7F);
     apb_write(CTRL, 32'hF);
     for (int tries = 0; tries < 40; tries++) begin
       #400;
@@ -1004,28 +1024,28 @@
     counted = -2;
     not_counted = 5;
     write_against_rx_reset(CTRL, 32'hE, counted, alarm);
-    if (alarm != 32'h1) begin
+    if (alarm != (ALARM_SKEW | 32'h1)) begin
       fail($sformatf("lock fall %0d cycles before a disable not counted", -counted));
     end
     write_against_rx_reset(CTRL, 32'hE, not_counted, alarm);
-    if (alarm != 32'h0) begin
+    if (alarm != ALARM_SKEW) begin
       fail($sformatf("lock fall %0d cycles after a disable counted", not_counted));
     end
     while (not_counted - counted > 1) begin
       middle = (counted + not_counted) / 2;
       write_against_rx_reset(CTRL, 32'hE, middle, alarm);
-      if (alarm == 32'h1) begin
+      if (alarm == (ALARM_SKEW | 32'h1)) begin
         counted = middle;
       end else begin
         not_counted = middle;
       end
     end
     note($sformatf("lock fall against a disable: counted at offset %0d, not at %0d", counted, not_counted));
-    write_against_rx_reset(ALARM, 32'h3F, counted, alarm);
+    write_against_rx_reset(ALARM, 32'h7F, counted, alarm);
     if (alarm != 32'h1) begin
       fail($sformatf("lock fall in the cycle of a clearing write lost (offset %0d)", counted));
     end
-    write_against_rx_reset(ALARM, 32'h3F, counted - 1, alarm);
+    write_against_rx_reset(ALARM, 32'h7F, counted - 1, alarm);
     if (alarm != 32'h0) begin
       fail($sformatf("lock fall a cycle before a clearing write kept (offset %0d)", counted - 1));
     end
@@ -1082,6 +1102,10 @@
     wait_aligned(1, 14000.0);
     run_traffic(800.0);
 
+    // Port 2 locked last at the bring-up, so the first attempt timed out
+    expect_read(ALARM, ALARM_SKEW);
+    apb_write(ALARM, ALARM_SKEW);
+
     // Port 0, plain reset, status read in the first cycle after it. Block 1 of the frame before
     // its first OMF fall is missing, so that fall does not count and the lock comes a
     // multiframe later.
@@ -1126,8 +1150,8 @@
     expect_status(1, ST_CAL_A + 1, {source[1].calendar_a[3], 16'h0});
     realign_after(14000.0);
     expect_alignment_at("rx reset of port 1", relock + 1, relock + 1);
-    expect_read(ALARM, ALARM_ALIGN | 32'h3);
-    apb_write(ALARM, 32'h3);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h3);
+    apb_write(ALARM, ALARM_SKEW | 32'h3);
     expect_read(ALARM, ALARM_ALIGN);
 
     // Port 2, reset asserted and released while its clock is stopped; the clock comes back
@@ -1151,8 +1175,8 @@
     expect_status(2, ST_CRC_ERRORS, 0);
     realign_after(14000.0);
     expect_alignment_at("rx reset of port 2", relock + 1, relock + 1);
-    expect_read(ALARM, ALARM_ALIGN | 32'h4);
-    apb_write(ALARM, ALARM_ALIGN | 32'h4);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h4);
+    apb_write(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h4);
     expect_read(ALARM, 32'h0);
 
     // Port 3, plain reset. Block 1 of the frame that would give multiframe lock is missing, so
@@ -1170,7 +1194,7 @@
     expect_equal("ALIGN_LOSS after the fourth rx reset", data, 4);
     realign_after(22000.0);
     expect_alignment_at("rx reset of port 3", relock + 3, relock + 3);
-    clear_alarm(ALARM_ALIGN | 32'h8);
+    clear_alarm(ALARM_SKEW | ALARM_ALIGN | 32'h8);
 
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
@@ -1264,7 +1288,7 @@
     wait_aligned(model.starts + 1, 14000.0);
     model.close_register_window();
     run_traffic(800.0);
-    expect_read(ALARM, 0);
+    expect_read(ALARM, ALARM_SKEW);
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
       expect_status(port, ST_CRC_ERRORS, 0);
@@ -1281,6 +1305,9 @@
     wait_aligned(1, 14000.0);
     run_traffic(800.0);
 
+    // Port 1 locks last at every relock, so each attempt before an alignment times out
+    expect_read(ALARM, ALARM_SKEW);
+
     // Mid-traffic
     core_reset_pulse(100.0);
     relock_after_core_reset();
@@ -1306,7 +1333,7 @@
     #40;
     rx_rst_n[0] = 1'b1;
     #100;
-    expect_read(ALARM, ALARM_ALIGN | 32'h1);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h1);
     core_reset_pulse(60.0, 0, 1);
     relock_after_core_reset();
   endtask
@@ -1336,6 +1363,9 @@
       end
     join
     expect_read(GROUP, {12'h0, source[0].group_number});
+
+    // Port 3 locks last, so the first attempt timed out, and the APB reset keeps the bit
+    expect_read(ALARM, ALARM_SKEW);
     model.open_register_window();
     apb_write(INSTANCE, 32'h0000_4455);
     expect_read(INSTANCE, 32'h4455);
@@ -1441,6 +1471,9 @@
       expect_status(port, ST_STATE, locked_state(port, frame + 8));
     end
     run_traffic(500.0);
+
+    // Port 3 locks last, so the first attempt timed out
+    expect_read(ALARM, ALARM_SKEW);
   endtask
 
   task automatic test_errors();
@@ -1480,8 +1513,9 @@
       expect_status(port, ST_CAL_A + slot / 2, {source[port].calendar_a[slot | 1], source[port].calendar_a[slot & ~1]});
     end
 
-    // None of these errors costs a lock, so ALARM stays clear
-    expect_read(ALARM, 0);
+    // None of these errors costs a lock, so ALARM keeps only the first attempt's timeout, as
+    // port 2 locks last
+    clear_alarm(ALARM_SKEW);
 
     // Parity errors in ten stored blocks, banks 0 to 7 and then 0 and 1 again, from every port
     // and in both macro halves. Each victim lies beyond what the earliest port has written.
@@ -1531,7 +1565,11 @@
 
     // Port 2 is the latest by 90 ns, so its first pause is longer to bring the ports near a ring apart
     hold_reader_until_drop(2, 150);
-    clear_alarm(ALARM_ALIGN);
+
+    // Every attempt now times out. The clear goes 1800 ns before port 0's next start, so the
+    // first write below waits a multiframe and finds bit 6 set by the attempts in between.
+    wait_before_start(4'b0001, 1800.0);
+    clear_alarm(ALARM_SKEW | ALARM_ALIGN);
 
     // With the ports locked and no alignment possible, port 0's lock falls against writes
     lock_fall_against_writes();
@@ -1544,6 +1582,7 @@
     logic [31:0] data;
     logic [31:0] losses_before;
     longint hunt_start;
+    longint relock;
     build_sources(skew, 1200.0, 4'b0101);
     bring_up(0);
 
@@ -1553,7 +1592,52 @@
     end
     expect_read(STATUS, 32'h0F);
     expect_read(ALIGN_LOSS, 0);
-    expect_read(ALARM, 0);
+    expect_read(ALARM, ALARM_SKEW);
+
+    // Resets while every attempt times out. There are two timeouts a multiframe, 400 cycles
+    // after port 0's start and 400 after port 3's, so port 3's rx reset goes 1500 ns before
+    // port 0's next start, when no attempt runs. The bit must stay through it.
+    note("rx reset of port 3 with every attempt timing out");
+    wait_before_start(4'b0001, 1500.0);
+    rx_rst_n[3] = 1'b0;
+    #40;
+    rx_rst_n[3] = 1'b1;
+    relock = relock_multiframe(3);
+    expect_read(ALARM, ALARM_SKEW | 32'h8);
+    apb_write(ALARM, ALARM_SKEW | 32'h8);
+    expect_read(ALARM, 32'h0);
+
+    // Port 3 relocks last, on its own start, and starts alone. Port 0's rx reset 200 ns later
+    // drops that attempt for a lock loss well before the limit, which sets nothing.
+    note("rx reset of port 0 in an attempt before the skew limit");
+    while (source[3].position < relock * source[3].multiframe_blocks() + 160) begin
+      wait_core(2);
+    end
+    rx_rst_n[0] = 1'b0;
+    #40;
+    rx_rst_n[0] = 1'b1;
+    relock = relock_multiframe(0);
+    expect_read(ALARM, 32'h1);
+
+    // Port 0 relocks last, and its attempt times out waiting for port 3. A core reset clears
+    // the bit, and it is set again once the ports are enabled and locked.
+    while (source[0].position < relock * source[0].multiframe_blocks() + 500) begin
+      wait_core(8);
+    end
+    expect_read(ALARM, ALARM_SKEW | 32'h1);
+    note("core reset with every attempt timing out");
+    core_reset_pulse(60.0, 0, 1);
+    apb_write(OH_REPEAT, 1);
+    program_overhead(0);
+    wait_before_start(4'b1111, 700.0);
+    apb_write(CTRL, 32'hF);
+    model.close_register_window();
+    relock = relock_multiframe(3);
+    while (source[3].position < relock * source[3].multiframe_blocks() + 500) begin
+      wait_core(8);
+    end
+    expect_read(STATUS, 32'h0F);
+    expect_read(ALARM, ALARM_SKEW);
     if (valid_words != 0) begin
       fail($sformatf("%0d output words without alignment", valid_words));
     end
@@ -1564,7 +1648,7 @@
     source[3].position += jump;
     wait_aligned(1, 20000.0);
     run_traffic(800.0);
-    clear_alarm(32'h8);
+    clear_alarm(ALARM_SKEW | 32'h8);
 
     // Five block 1 positions in a row without one on port 3, and the first confirmation after
     // the loss fails too. While it hunts for the multiframe again, a block 1 goes missing and
@@ -1592,8 +1676,8 @@
     if (longest_gap < 1000) begin
       fail($sformatf("outputs never went idle, longest gap %0d cycles", longest_gap));
     end
-    expect_read(ALARM, ALARM_ALIGN | 32'h8);
-    apb_write(ALARM, ALARM_ALIGN | 32'h8);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h8);
+    apb_write(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h8);
     expect_read(ALARM, 32'h0);
 
     // Two frames in a row with a wrong OMF drop multiframe lock but not frame lock. They lie
@@ -1634,8 +1718,8 @@
     end
 
     // Every port lost its lock, and the bits go in two writes
-    expect_read(ALARM, ALARM_ALIGN | 32'hF);
-    apb_write(ALARM, 32'h5);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'hF);
+    apb_write(ALARM, ALARM_SKEW | 32'h5);
     expect_read(ALARM, ALARM_ALIGN | 32'hA);
     apb_write(ALARM, ALARM_ALIGN | 32'hA);
     expect_read(ALARM, 32'h0);
@@ -1666,8 +1750,8 @@
     expect_read(OH_REPEAT, 1);
     expect_status(0, ST_CRC_ERRORS, 0);
     expect_status(2, ST_CRC_ERRORS, 0);
-    expect_read(ALARM, ALARM_ALIGN | 32'h2);
-    apb_write(ALARM, ALARM_ALIGN | 32'h2);
+    expect_read(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h2);
+    apb_write(ALARM, ALARM_SKEW | ALARM_ALIGN | 32'h2);
     expect_read(ALARM, 32'h0);
 
     // Third frame lock loss of port 3
@@ -1831,6 +1915,9 @@
     wait_aligned(1, 14000.0);
     run_traffic(800.0);
 
+    // Port 0 locks last, so the first attempt timed out. Only bit 6 is checked in this run.
+    expect_read(ALARM, ALARM_SKEW, ALARM_SKEW);
+
     // Short stop of rx_clk_1: the port loses blocks, so its stream slips
     note("short stop of rx_clk_1");
     rx_running[1] = 0;
@@ -1866,6 +1953,8 @@
     // by the count of core cycles, and nothing may leave until port 0 runs and relocks.
     note("rx_clk_0 stopped after its multiframe start");
     apb_write(CTRL, 32'hB);
+    apb_write(ALARM, ALARM_SKEW);
+    expect_read(ALARM, 0, ALARM_SKEW);
     wait_before_start(4'b0100, 700.0);
     apb_write(CTRL, 32'hF);
     relock = relock_multiframe(2);
@@ -1877,6 +1966,7 @@
     words_before = valid_words;
     #2000;
     expect_read(STATUS, 32'h0F);
+    expect_read(ALARM, ALARM_SKEW, ALARM_SKEW);
     #2500;
     if (valid_words != words_before) begin
       fail($sformatf("%0d words left while rx_clk_0 was stopped", valid_words - words_before));
@@ -1982,7 +2072,7 @@
       "traffic": watchdog_ns = 100000.0;
       "skew_fast", "skew_slow", "skew_split": watchdog_ns = 70000.0;
       "rx_reset", "core_reset": watchdog_ns = 90000.0;
-      "lock_loss": watchdog_ns = 110000.0;
+      "lock_loss": watchdog_ns = 130000.0;
       "clock_stop": watchdog_ns = 130000.0;
       "workload": watchdog_ns = 180000.0;
       default: watchdog_ns = 60000.0;
--- a/tb/gbx_regfile_tb.sv
+++ b/tb/gbx_regfile_tb.sv
@@ -14,6 +14,8 @@
   localparam logic [31:0] ALARM_ALIGN = 32'h10;
   localparam logic [31:0] ALARM_PARITY = 32'h20;
   localparam logic [31:0] ALARM_ALL = 32'h3F;
+  localparam logic [31:0] ALARM_SKEW = 32'h40;
+  localparam logic [31:0] ALARM_DEFINED = 32'h7F;
 
   // Device ports
   logic                   clk = 1'b0;
@@ -37,6 +39,7 @@
   logic [3:0]             port_locked = '0;
   logic                   aligned = 1'b0;
   logic                   align_loss = 1'b0;
+  logic                   skew_timeout = 1'b0;
   logic [7:0]             parity_error = '0;
 
   gbx_regfile dut (
@@ -46,7 +49,8 @@
     .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(4'b0000), .stat_rdata('0),
     .port_enable(port_enable), .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id),
     .phy_map(phy_map), .cal_a(cal_a), .cal_b(cal_b),
-    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error)
+    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .skew_timeout(skew_timeout),
+    .parity_error(parity_error)
   );
 
   // Clock and cycle count
@@ -232,9 +236,10 @@
 
   // One write placed against events whose cycle is `offset` cycles after the write's. A lock
   // event is the first cycle with port_locked low, and the counters and ALARM take the cycle
-  // after an align_loss or parity_error pulse, so pulses are driven one cycle earlier.
+  // after an align_loss or parity_error pulse, so pulses are driven one cycle earlier. The
+  // skew_timeout pulse sets bit 6 in its own cycle, so it is driven in the event's cycle.
   task automatic timed_write(logic [11:0] address, logic [31:0] data, logic [3:0] locks, bit align_event,
-                             logic [7:0] parities, int offset);
+                             logic [7:0] parities, int offset, bit skew_event = 0);
     longint raised;
     longint lock_cycle;
     longint pulse_cycle;
@@ -258,6 +263,7 @@
       end
       align_loss = cycle == pulse_cycle ? align_event : 1'b0;
       parity_error = cycle == pulse_cycle ? parities : 8'h00;
+      skew_timeout = cycle == lock_cycle ? skew_event : 1'b0;
       if (cycle == pulse_cycle) begin
         count_pulses(align_event, parities);
       end
@@ -265,6 +271,7 @@
     end
     align_loss = 1'b0;
     parity_error = '0;
+    skew_timeout = 1'b0;
     finish_access(ignored, error);
     if (error) begin
       fail($sformatf("timed write of 0x%03h ends with an error", address));
@@ -313,6 +320,7 @@
     for (int k = 0; k < reset_cycles; k++) begin
       @(negedge clk);
       align_loss = k % 2 == 0;
+      skew_timeout = k % 2 == 0;
       parity_error = k % 2 == 0 ? 8'hFF : 8'h00;
       if (k == 3) begin
         aligned = 1'b1;
@@ -322,6 +330,7 @@
       end
     end
     align_loss = 1'b0;
+    skew_timeout = 1'b0;
     parity_error = '0;
     raise_request(0, ALARM, 0);
     @(negedge clk);
@@ -520,6 +529,91 @@
     test_reset_release(9);
   endtask
 
+  // Skew timeout
+  task automatic skew_pulse(int cycles = 1);
+    @(negedge clk);
+    skew_timeout = 1'b1;
+    repeat (cycles) @(negedge clk);
+    skew_timeout = 1'b0;
+  endtask
+
+  task automatic set_every_bit();
+    set_all_bits();
+    skew_pulse();
+    expect_alarm(ALARM_DEFINED, "with every bit set");
+  endtask
+
+  // Bit 6 against a clearing write, alone or with every other event in the same cycle
+  task automatic skew_against_clear(int offset, logic [31:0] clear_bits, bit others);
+    logic [31:0] events;
+    logic [31:0] expected;
+    events = others ? ALARM_DEFINED : ALARM_SKEW;
+    set_every_bit();
+    timed_write(ALARM, clear_bits, others ? 4'hF : 4'h0, others, others ? 8'hFF : 8'h00, offset, 1);
+    expected = (ALARM_DEFINED & ~clear_bits) | (offset >= 0 ? events : 32'h0);
+    expect_alarm(expected, $sformatf("after a skew timeout%s at offset %0d from a write of 0x%02h",
+                                     others ? " with every other event" : "", offset, clear_bits));
+    write_register(ALARM, ALARM_DEFINED);
+  endtask
+
+  task automatic test_skew_timeout();
+    note("skew timeout sets bit 6");
+    expect_alarm(0, "before a skew timeout");
+    skew_pulse();
+    expect_alarm(ALARM_SKEW, "after a skew timeout");
+    check_counters();
+
+    // Writes of 0, of the other bits, above bit 6 and elsewhere keep it
+    write_register(ALARM, 32'h0);
+    write_register(ALARM, ALARM_ALL);
+    write_register(ALARM, 32'hFFFF_FF80);
+    write_register(ALIGN_LOSS, 32'hFFFF_FFFF);
+    write_register(12'h418, 32'hFFFF_FFFF);
+    expect_error(1, 12'h01C);
+    expect_error(1, 12'h118);
+    expect_alarm(ALARM_SKEW, "after writes that must keep bit 6");
+    write_register(ALARM, ALARM_SKEW);
+    expect_alarm(0, "after a write of 1 to bit 6");
+    repeat (8) @(negedge clk);
+    expect_alarm(0, "eight cycles after the clear");
+
+    // A pulse held for several cycles, and one with every other bit set
+    skew_pulse(5);
+    expect_alarm(ALARM_SKEW, "after a long skew timeout pulse");
+    write_register(ALARM, ALARM_SKEW);
+    expect_alarm(0, "after the long pulse was cleared");
+    set_every_bit();
+    write_register(ALARM, ALARM_ALL);
+    expect_alarm(ALARM_SKEW, "after bits 0 to 5 were cleared");
+    write_register(ALARM, ALARM_DEFINED);
+    expect_alarm(0, "after every bit was cleared");
+    check_counters();
+  endtask
+
+  task automatic test_skew_clearing_cycle();
+    note("skew timeout against a clearing write");
+    for (int offset = -2; offset <= 2; offset++) begin
+      skew_against_clear(offset, ALARM_DEFINED, 0);
+      skew_against_clear(offset, ALARM_SKEW, 0);
+      skew_against_clear(offset, ALARM_DEFINED, 1);
+    end
+
+    // A write of the other bits leaves bit 6 whatever the pulse's cycle
+    skew_against_clear(-1, ALARM_ALL, 0);
+    skew_against_clear(0, ALARM_ALL, 1);
+    check_counters();
+  endtask
+
+  // A core reset with bit 6 set, and pulses in its cycles
+  task automatic test_skew_reset();
+    note("core reset clears bit 6");
+    set_every_bit();
+    test_reset_release(4);
+    skew_pulse();
+    expect_alarm(ALARM_SKEW, "after a skew timeout following the reset");
+    test_reset_release(7);
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -542,6 +636,9 @@
     check_counters();
     test_saturation();
     test_reset_clears();
+    test_skew_timeout();
+    test_skew_clearing_cycle();
+    test_skew_reset();
 
     $display("summary: %0d checks, %0d cycles", checks, cycle);
     if (failures == 0) begin
