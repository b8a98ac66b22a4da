# Release 1.1: testbench changes for the ALARM register (0x018) and a testbench of the register file.
# Applied with patch -p1 to a copy of the released sources, after rtl.patch.
--- a/tb/gbx_tb.sv
+++ b/tb/gbx_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] GROUP = 12'h00C;
   localparam logic [11:0] INSTANCE = 12'h010;
   localparam logic [11:0] ALIGN_LOSS = 12'h014;
+  localparam logic [11:0] ALARM = 12'h018;
   localparam logic [11:0] PHY_MAP0 = 12'h020;
   localparam logic [11:0] CAL0_A0 = 12'h040;
   localparam logic [11:0] CAL0_B0 = 12'h068;
@@ -21,6 +22,10 @@
   localparam logic [11:0] CAL1_B0 = 12'h0B8;
   localparam logic [11:0] PARITY_ERR0 = 12'h0E0;
 
+  // ALARM bits above the four lock-lost bits
+  localparam logic [31:0] ALARM_ALIGN = 32'h10;
+  localparam logic [31:0] ALARM_PARITY = 32'h20;
+
   // Partition status addresses
   localparam int ST_STATE = 6'h00;
   localparam int ST_CRC_ERRORS = 6'h01;
@@ -379,12 +384,13 @@
     end
   endtask
 
-  task automatic expect_error(bit write, logic [11:0] address, int max_access_cycles = 200);
+  task automatic expect_error(bit write, logic [11:0] address, int max_access_cycles = 200,
+                             logic [31:0] write_data = 32'h0BAD_F00D);
     logic [31:0] data;
     bit error;
     int access_cycles;
     bit aborted;
-    apb_access(write, address, 32'h0BAD_F00D, data, error, access_cycles, aborted);
+    apb_access(write, address, write_data, data, error, access_cycles, aborted);
     if (!error) begin
       fail($sformatf("APB %s of 0x%03h ends without pslverr", write ? "write" : "read", address));
     end
@@ -616,6 +622,15 @@
     expect_status(port, ST_EB_OVERFLOW, 0);
   endtask
 
+  // A write of 0 keeps every ALARM bit, and a write of the bits read clears them
+  task automatic clear_alarm(logic [31:0] bits);
+    expect_read(ALARM, bits);
+    apb_write(ALARM, 32'h0);
+    expect_read(ALARM, bits);
+    apb_write(ALARM, bits);
+    expect_read(ALARM, 32'h0);
+  endtask
+
   // Outputs must keep up with the ports once aligned
   task automatic check_rate(longint words, longint cycles);
     real rate;
@@ -642,6 +657,7 @@
     expect_read(GROUP, 0);
     expect_read(INSTANCE, 0);
     expect_read(ALIGN_LOSS, 0);
+    expect_read(ALARM, 0);
     for (int k = 0; k < 8; k++) begin
       expect_read(PHY_MAP0 + 12'(4 * k), 0);
       expect_read(PARITY_ERR0 + 12'(4 * k), 0);
@@ -687,8 +703,12 @@
     for (int bank = 0; bank < 8; bank++) begin
       expect_read(PARITY_ERR0 + 12'(4 * bank), 0);
     end
-    expect_error(0, 12'h018);
+    expect_read(ALARM, 0);
+    apb_write(ALARM, 32'hFFFF_FFFF);
+    expect_read(ALARM, 0);
+    expect_error(0, 12'h01C);
     expect_error(1, 12'h01C);
+    expect_error(0, 12'h01A);
     expect_error(0, 12'h100);
     expect_error(1, 12'h3FC);
     expect_error(0, 12'h800);
@@ -748,9 +768,22 @@
       fail("outputs still running with port 1 disabled");
     end
 
+    // The drop sets the alignment bit and the disabled port raises none of its own. Ones
+    // written above bit 5, to the unused addresses around ALARM and to a status address with
+    // its index must leave ALARM alone.
+    expect_read(ALARM, ALARM_ALIGN);
+    apb_write(ALARM, 32'hFFFF_FFC0);
+    expect_error(1, 12'h01A, 200, 32'hFFFF_FFFF);
+    expect_error(1, 12'h01C, 200, 32'hFFFF_FFFF);
+    expect_error(1, 12'h118, 200, 32'hFFFF_FFFF);
+    expect_error(1, 12'h818, 200, 32'hFFFF_FFFF);
+    apb_write(status_address(0, 6), 32'hFFFF_FFFF);
+    clear_alarm(ALARM_ALIGN);
+
     // R changed with every port disabled, after every register has been walked
     apb_write(CTRL, 32'h0);
     walk_registers();
+    expect_read(ALARM, 0);
     program_overhead(1);
     apb_write(OH_REPEAT, 2);
     for (int port = 0; port < 4; port++) begin
@@ -763,6 +796,7 @@
     run_traffic(1500.0);
     expect_read(STATUS, 32'h1F);
     expect_read(ALIGN_LOSS, 1);
+    expect_read(ALARM, 0);
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
       check_port_counters(port);
@@ -913,6 +947,80 @@
     expect_status(late_port, ST_EB_OVERFLOW, 0);
   endtask
 
+  // A write with an rx reset of port 0 that falls 0.2 ns plus `offset` core cycles after the
+  // apb_clk edge at which the bridge raises the request (apb_psel rises 1 ns after the edge
+  // before it). Both clocks are exact, so port 0's lock falls at the same distance from the
+  // core cycle of the write every time. ALARM is read after the write, then cleared, and the
+  // port relocks.
+  task automatic write_against_rx_reset(logic [11:0] address, logic [31:0] data, int offset,
+                                        output logic [31:0] alarm);
+    logic [31:0] status;
+    fork
+      apb_write(address, data);
+      begin
+        @(posedge apb_psel);
+        #(APB_PERIOD_NS - 1.0 + 0.2 + real'(offset) * core_period);
+        rx_rst_n[0] = 1'b0;
+        #20;
+        rx_rst_n[0] = 1'b1;
+      end
+    join
+    apb_read(ALARM, alarm);
+    if ((alarm & ~32'h1) != 0) begin
+      fail($sformatf("ALARM 0x%02h after an rx reset of port 0", alarm));
+    end
+    apb_write(ALARM, 32'h3F);
+    apb_write(CTRL, 32'hF);
+    for (int tries = 0; tries < 40; tries++) begin
+      #400;
+      apb_read(STATUS, status);
+      if (status[0]) begin
+        break;
+      end
+    end
+    if (!status[0]) begin
+      fail("port 0 does not lock again after its rx reset");
+    end
+  endtask
+
+  // The last offset at which a write that disables port 0 still counts its fall is the cycle of
+  // the write, because CTRL holds the old value through it. A clearing write at the same offset
+  // must keep the bit, and one a cycle earlier must clear it.
+  task automatic lock_fall_against_writes();
+    logic [31:0] alarm;
+    int counted;
+    int not_counted;
+    int middle;
+    counted = -2;
+    not_counted = 5;
+    write_against_rx_reset(CTRL, 32'hE, counted, alarm);
+    if (alarm != 32'h1) begin
+      fail($sformatf("lock fall %0d cycles before a disable not counted", -counted));
+    end
+    write_against_rx_reset(CTRL, 32'hE, not_counted, alarm);
+    if (alarm != 32'h0) begin
+      fail($sformatf("lock fall %0d cycles after a disable counted", not_counted));
+    end
+    while (not_counted - counted > 1) begin
+      middle = (counted + not_counted) / 2;
+      write_against_rx_reset(CTRL, 32'hE, middle, alarm);
+      if (alarm == 32'h1) begin
+        counted = middle;
+      end else begin
+        not_counted = middle;
+      end
+    end
+    note($sformatf("lock fall against a disable: counted at offset %0d, not at %0d", counted, not_counted));
+    write_against_rx_reset(ALARM, 32'h3F, counted, alarm);
+    if (alarm != 32'h1) begin
+      fail($sformatf("lock fall in the cycle of a clearing write lost (offset %0d)", counted));
+    end
+    write_against_rx_reset(ALARM, 32'h3F, counted - 1, alarm);
+    if (alarm != 32'h0) begin
+      fail($sformatf("lock fall a cycle before a clearing write kept (offset %0d)", counted - 1));
+    end
+  endtask
+
   // After a disturbance whose output words are undefined until the alignment drops, we
   // only take the model back to strict checking once it has followed a fresh start for a
   // few thousand words.
@@ -980,6 +1088,13 @@
     realign_after(18000.0);
     expect_alignment_at("rx reset of port 0", relock + 1, relock + 1);
 
+    // Lock and alignment bits, cleared one at a time. Bit 0 stays set through the next reset.
+    expect_read(ALARM, ALARM_ALIGN | 32'h1);
+    apb_write(ALARM, 32'h0);
+    expect_read(ALARM, ALARM_ALIGN | 32'h1);
+    apb_write(ALARM, ALARM_ALIGN);
+    expect_read(ALARM, 32'h1);
+
     // Port 1, a pulse shorter than two rx cycles; port 2 starts before the timeout
     wait_before_start(4'b0010, 800.0);
     model.allow_restart(source[1].position);
@@ -1001,6 +1116,9 @@
     expect_status(1, ST_CAL_A + 1, {source[1].calendar_a[3], 16'h0});
     realign_after(14000.0);
     expect_alignment_at("rx reset of port 1", relock + 1, relock + 1);
+    expect_read(ALARM, ALARM_ALIGN | 32'h3);
+    apb_write(ALARM, 32'h3);
+    expect_read(ALARM, ALARM_ALIGN);
 
     // Port 2, reset asserted and released while its clock is stopped; the clock comes back
     // within the status read's 256-cycle limit. It starts last, so it waits alone for a timeout.
@@ -1023,6 +1141,9 @@
     expect_status(2, ST_CRC_ERRORS, 0);
     realign_after(14000.0);
     expect_alignment_at("rx reset of port 2", relock + 1, relock + 1);
+    expect_read(ALARM, ALARM_ALIGN | 32'h4);
+    apb_write(ALARM, ALARM_ALIGN | 32'h4);
+    expect_read(ALARM, 32'h0);
 
     // Port 3, plain reset. Block 1 of the frame that would give multiframe lock is missing, so
     // the lock comes two multiframes later.
@@ -1039,6 +1160,7 @@
     expect_equal("ALIGN_LOSS after the fourth rx reset", data, 4);
     realign_after(22000.0);
     expect_alignment_at("rx reset of port 3", relock + 3, relock + 3);
+    clear_alarm(ALARM_ALIGN | 32'h8);
 
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
@@ -1064,10 +1186,26 @@
     expect_read(GROUP, error ? 32'h0 : 32'h0_1357A);
   endtask
 
+  // The same with a read of ALARM, which must read 0 whenever it is served
+  task automatic first_alarm_read_after_core_reset();
+    logic [31:0] data;
+    bit error;
+    int access_cycles;
+    bit aborted;
+    apb_access(0, ALARM, 0, data, error, access_cycles, aborted);
+    if (error) begin
+      note("first ALARM read after the core reset ends with pslverr");
+    end else begin
+      note("first ALARM read after the core reset is served");
+      expect_equal("ALARM in the first access after a core reset", data, 0);
+    end
+    expect_read(ALARM, 0);
+  endtask
+
   // Words in flight may still leave after the reset is asserted, then only a new start.
   // With core_held, core_clk stops as the reset falls and runs again 100 ns after it rises, so
   // the rx side of every buffer leaves its hold while the core side is still held.
-  task automatic core_reset_pulse(real hold_ns, bit core_held = 0);
+  task automatic core_reset_pulse(real hold_ns, bit core_held = 0, bit alarm_first = 0);
     model.allow_restart(newest_position());
     model.open_register_window();
     model.registers = new();
@@ -1092,7 +1230,11 @@
       #100;
       core_running = 1;
     end
-    first_access_after_core_reset();
+    if (alarm_first) begin
+      first_alarm_read_after_core_reset();
+    end else begin
+      first_access_after_core_reset();
+    end
     restart_schedule();
     pin_checks_on = 1;
   endtask
@@ -1101,6 +1243,7 @@
     expect_read(CTRL, 0);
     expect_read(OH_REPEAT, 1023);
     expect_read(STATUS, 0);
+    expect_read(ALARM, 0);
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, 32'h0, 32'h7);
     end
@@ -1111,6 +1254,7 @@
     wait_aligned(model.starts + 1, 14000.0);
     model.close_register_window();
     run_traffic(800.0);
+    expect_read(ALARM, 0);
     for (int port = 0; port < 4; port++) begin
       expect_status(port, ST_STATE, locked_state(port, 0));
       expect_status(port, ST_CRC_ERRORS, 0);
@@ -1144,6 +1288,17 @@
     // pointer and counts overflows.
     core_reset_pulse(60.0, 1);
     relock_after_core_reset();
+
+    // Port 0 reset just before a core reset, whose first access reads ALARM
+    note("rx reset of port 0, then a core reset");
+    model.allow_restart(source[0].position);
+    rx_rst_n[0] = 1'b0;
+    #40;
+    rx_rst_n[0] = 1'b1;
+    #100;
+    expect_read(ALARM, ALARM_ALIGN | 32'h1);
+    core_reset_pulse(60.0, 0, 1);
+    relock_after_core_reset();
   endtask
 
   task automatic test_apb_reset();
@@ -1314,6 +1469,9 @@
       expect_status(port, ST_CAL_A + slot / 2, {source[port].calendar_a[slot | 1], source[port].calendar_a[slot & ~1]});
     end
 
+    // None of these errors costs a lock, so ALARM stays clear
+    expect_read(ALARM, 0);
+
     // Parity errors in ten stored blocks, banks 0 to 7 and then 0 and 1 again, from every port
     // and in both macro halves. Each victim lies beyond what the earliest port has written.
     flips = '{default: 0};
@@ -1335,6 +1493,13 @@
       model.mark_parity_victim(victim_port, serial);
       wait_position(source[victim_port].position_of(serial) + 20);
       flips[victim_index % 8]++;
+      if (victim_index == 0) begin
+        clear_alarm(ALARM_PARITY);
+      end else begin
+        expect_read(ALARM, ALARM_PARITY);
+        apb_write(ALARM, ALARM_PARITY);
+        expect_read(ALARM, 32'h0);
+      end
       serial = source[1].serial_of(oldest_position()) + 300;
     end
     expect_equal("flipped store bits", flips_done, 10);
@@ -1355,6 +1520,10 @@
 
     // Port 2 is the latest by 90 ns, so its first pause is longer to bring the ports near a ring apart
     hold_reader_until_drop(2, 150);
+    clear_alarm(ALARM_ALIGN);
+
+    // With the ports locked and no alignment possible, port 0's lock falls against writes
+    lock_fall_against_writes();
   endtask
 
   task automatic test_lock_loss();
@@ -1373,6 +1542,7 @@
     end
     expect_read(STATUS, 32'h0F);
     expect_read(ALIGN_LOSS, 0);
+    expect_read(ALARM, 0);
     if (valid_words != 0) begin
       fail($sformatf("%0d output words without alignment", valid_words));
     end
@@ -1383,6 +1553,7 @@
     source[3].position += jump;
     wait_aligned(1, 20000.0);
     run_traffic(800.0);
+    clear_alarm(32'h8);
 
     // Five block 1 positions in a row without one on port 3, and the first confirmation after
     // the loss fails too. While it hunts for the multiframe again, a block 1 goes missing and
@@ -1410,6 +1581,9 @@
     if (longest_gap < 1000) begin
       fail($sformatf("outputs never went idle, longest gap %0d cycles", longest_gap));
     end
+    expect_read(ALARM, ALARM_ALIGN | 32'h8);
+    apb_write(ALARM, ALARM_ALIGN | 32'h8);
+    expect_read(ALARM, 32'h0);
 
     // Two frames in a row with a wrong OMF drop multiframe lock but not frame lock. They lie
     // in the second half of the multiframe, where a wrong OMF is 0, so that the first OMF fall
@@ -1448,10 +1622,18 @@
       expect_status(port, ST_LOCK_LOSSES, port == 3 ? 2 : 0);
     end
 
+    // Every port lost its lock, and the bits go in two writes
+    expect_read(ALARM, ALARM_ALIGN | 32'hF);
+    apb_write(ALARM, 32'h5);
+    expect_read(ALARM, ALARM_ALIGN | 32'hA);
+    apb_write(ALARM, ALARM_ALIGN | 32'hA);
+    expect_read(ALARM, 32'h0);
+
     // R changed under traffic goes unnoticed until the next alignment start
     apb_write(OH_REPEAT, 2);
     run_traffic(1000.0);
     expect_read(ALIGN_LOSS, 2);
+    expect_read(ALARM, 0);
 
     // One-block slip on port 1: the drop comes later, and every retry with R = 2 fails
     note("one-block slip on port 1 with R changed");
@@ -1473,6 +1655,9 @@
     expect_read(OH_REPEAT, 1);
     expect_status(0, ST_CRC_ERRORS, 0);
     expect_status(2, ST_CRC_ERRORS, 0);
+    expect_read(ALARM, ALARM_ALIGN | 32'h2);
+    apb_write(ALARM, ALARM_ALIGN | 32'h2);
+    expect_read(ALARM, 32'h0);
 
     // Third frame lock loss of port 3
     note("port 3 loses frame lock a third time");
@@ -1487,6 +1672,7 @@
     expect_status(3, ST_STATE, 32'h0, 32'h3);
     expect_status(3, ST_LOCK_LOSSES, 3);
     expect_status(1, ST_LOCK_LOSSES, 1);
+    expect_read(ALARM, ALARM_ALIGN | 32'h8);
   endtask
 
   task automatic timed_status_error(int port, int index);
@@ -1781,10 +1967,10 @@
     end
     case (test_name)
       "calendar", "apb_reset": watchdog_ns = 40000.0;
-      "errors": watchdog_ns = 60000.0;
+      "errors": watchdog_ns = 110000.0;
       "traffic": watchdog_ns = 100000.0;
-      "skew_fast", "skew_slow", "skew_split", "core_reset": watchdog_ns = 70000.0;
-      "rx_reset": watchdog_ns = 90000.0;
+      "skew_fast", "skew_slow", "skew_split": watchdog_ns = 70000.0;
+      "rx_reset", "core_reset": watchdog_ns = 90000.0;
       "lock_loss": watchdog_ns = 110000.0;
       "clock_stop": watchdog_ns = 130000.0;
       "workload": watchdog_ns = 180000.0;
--- /dev/null
+++ b/tb/gbx_regfile_tb.sv
@@ -0,0 +1,555 @@
+// Testbench of gbx_regfile for the ALARM cases that the top cannot place cycle by cycle
+module gbx_regfile_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // Register map
+  localparam logic [11:0] CTRL = 12'h000;
+  localparam logic [11:0] INSTANCE = 12'h010;
+  localparam logic [11:0] ALIGN_LOSS = 12'h014;
+  localparam logic [11:0] ALARM = 12'h018;
+  localparam logic [11:0] PARITY_ERR0 = 12'h0E0;
+
+  localparam logic [31:0] ALARM_ALIGN = 32'h10;
+  localparam logic [31:0] ALARM_PARITY = 32'h20;
+  localparam logic [31:0] ALARM_ALL = 32'h3F;
+
+  // Device ports
+  logic                   clk = 1'b0;
+  logic                   rst_n = 1'b0;
+  logic                   bus_req = 1'b0;
+  logic [11:0]            bus_addr = '0;
+  logic                   bus_write = 1'b0;
+  logic [31:0]            bus_wdata = '0;
+  logic                   bus_ack;
+  logic [31:0]            bus_rdata;
+  logic                   bus_err;
+  logic [3:0]             stat_req;
+  logic [3:0][5:0]        stat_addr;
+  logic [3:0]             port_enable;
+  logic [9:0]             oh_repeat;
+  logic [19:0]            group_id;
+  logic [1:0][7:0]        instance_id;
+  logic [255:0]           phy_map;
+  logic [1:0][19:0][15:0] cal_a;
+  logic [1:0][19:0][15:0] cal_b;
+  logic [3:0]             port_locked = '0;
+  logic                   aligned = 1'b0;
+  logic                   align_loss = 1'b0;
+  logic [7:0]             parity_error = '0;
+
+  gbx_regfile dut (
+    .clk(clk), .rst_n(rst_n),
+    .bus_req(bus_req), .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata),
+    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
+    .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(4'b0000), .stat_rdata('0),
+    .port_enable(port_enable), .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id),
+    .phy_map(phy_map), .cal_a(cal_a), .cal_b(cal_b),
+    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error)
+  );
+
+  // Clock and cycle count
+  // Inputs change on the falling edge, so the cycle read there is the one whose closing edge
+  // samples them.
+  longint cycle = 0;
+
+  always #0.5 clk = ~clk;
+
+  always @(posedge clk) begin
+    cycle++;
+  end
+
+  // Failure report
+  int failures = 0;
+  int checks = 0;
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= 20) begin
+      $display("[%0t] FAIL %s", $time, message);
+    end
+  endfunction
+
+  function automatic void expect_equal(string what, longint got, longint expected);
+    checks++;
+    if (got != expected) begin
+      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
+    end
+  endfunction
+
+  function automatic void note(string message);
+    $display("[%0t] %s", $time, message);
+  endfunction
+
+  // Bus master
+  // The bridge's four-phase handshake: request with address and data held until the
+  // acknowledge is seen, then the request dropped until the acknowledge has fallen.
+  task automatic raise_request(bit write, logic [11:0] address, logic [31:0] data);
+    bus_addr = address;
+    bus_write = write;
+    bus_wdata = data;
+    bus_req = 1'b1;
+  endtask
+
+  task automatic finish_access(output logic [31:0] read_data, output bit error);
+    int waited;
+    waited = 0;
+    while (bus_ack !== 1'b1 && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (bus_ack !== 1'b1) begin
+      fail($sformatf("no acknowledge for 0x%03h", bus_addr));
+    end
+    read_data = bus_rdata;
+    error = bus_err;
+    bus_req = 1'b0;
+    waited = 0;
+    while (bus_ack !== 1'b0 && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (bus_ack !== 1'b0) begin
+      fail($sformatf("acknowledge for 0x%03h stays high", bus_addr));
+    end
+  endtask
+
+  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
+                        output bit error);
+    @(negedge clk);
+    raise_request(write, address, data);
+    @(negedge clk);
+    finish_access(read_data, error);
+  endtask
+
+  task automatic write_register(logic [11:0] address, logic [31:0] data);
+    logic [31:0] ignored;
+    bit error;
+    access(1, address, data, ignored, error);
+    checks++;
+    if (error) begin
+      fail($sformatf("write of 0x%03h ends with an error", address));
+    end
+  endtask
+
+  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
+    logic [31:0] data;
+    bit error;
+    access(0, address, 0, data, error);
+    checks++;
+    if (error) begin
+      fail($sformatf("read of 0x%03h ends with an error", address));
+    end else if (data !== expected) begin
+      fail($sformatf("read of 0x%03h: got 0x%08h, expected 0x%08h", address, data, expected));
+    end
+  endtask
+
+  task automatic expect_alarm(logic [31:0] expected, string what);
+    logic [31:0] data;
+    bit error;
+    access(0, ALARM, 0, data, error);
+    checks++;
+    if (error) begin
+      fail($sformatf("ALARM %s: error, expected 0x%02h", what, expected));
+    end else if (data !== expected) begin
+      fail($sformatf("ALARM %s: got 0x%02h, expected 0x%02h", what, data, expected));
+    end
+  endtask
+
+  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data = 32'hFFFF_FFFF);
+    logic [31:0] ignored;
+    bit error;
+    access(write, address, data, ignored, error);
+    checks++;
+    if (!error) begin
+      fail($sformatf("%s of 0x%03h ends without an error", write ? "write" : "read", address));
+    end
+  endtask
+
+  // Events
+  // The bench's own count of the counted pulses, which a core reset clears
+  int align_count = 0;
+  int parity_count [8] = '{default: 0};
+
+  function automatic void count_pulses(bit align_event, logic [7:0] parities);
+    align_count += align_event;
+    for (int bank = 0; bank < 8; bank++) begin
+      parity_count[bank] += parities[bank];
+    end
+  endfunction
+
+  task automatic check_counters();
+    expect_read(ALIGN_LOSS, align_count > 32'hFFFF ? 32'hFFFF : 32'(align_count));
+    for (int bank = 0; bank < 8; bank++) begin
+      expect_read(PARITY_ERR0 + 12'(4 * bank), parity_count[bank] > 32'hFFFF ? 32'hFFFF : 32'(parity_count[bank]));
+    end
+  endtask
+
+  task automatic pulse(logic [3:0] locks, bit align_event, logic [7:0] parities);
+    @(negedge clk);
+    port_locked = port_locked & ~locks;
+    align_loss = align_event;
+    parity_error = parities;
+    count_pulses(align_event, parities);
+    @(negedge clk);
+    align_loss = 1'b0;
+    parity_error = '0;
+    @(negedge clk);
+    port_locked = port_locked | locks;
+  endtask
+
+  // All six bits from their events, with every port enabled and locked
+  task automatic set_all_bits();
+    pulse(4'hF, 1, 8'h01);
+    expect_read(ALARM, ALARM_ALL);
+  endtask
+
+  // Cycles from a request raised on a falling edge to the cycle in which its write is made.
+  // A CTRL write shows on port_enable from the cycle after it.
+  int write_delay = -1;
+
+  task automatic measure_write_delay();
+    logic [3:0] old_enable;
+    longint raised;
+    logic [31:0] ignored;
+    bit error;
+    @(negedge clk);
+    old_enable = port_enable;
+    raised = cycle;
+    raise_request(1, CTRL, {28'h0, ~old_enable});
+    for (int waited = 0; waited < 40 && port_enable === old_enable; waited++) begin
+      @(negedge clk);
+    end
+    write_delay = int'(cycle - 1 - raised);
+    finish_access(ignored, error);
+    note($sformatf("a write is made %0d cycles after its request rises", write_delay));
+    if (port_enable !== ~old_enable || write_delay < 1 || write_delay > 10) begin
+      fail($sformatf("CTRL write not seen on port_enable (%b, %0d cycles)", port_enable, write_delay));
+    end
+    write_register(CTRL, {28'h0, old_enable});
+  endtask
+
+  // One write placed against events whose cycle is `offset` cycles after the write's. A lock
+  // event is the first cycle with port_locked low, and the counters and ALARM take the cycle
+  // after an align_loss or parity_error pulse, so pulses are driven one cycle earlier.
+  task automatic timed_write(logic [11:0] address, logic [31:0] data, logic [3:0] locks, bit align_event,
+                             logic [7:0] parities, int offset);
+    longint raised;
+    longint lock_cycle;
+    longint pulse_cycle;
+    longint last;
+    logic [31:0] ignored;
+    bit error;
+    @(negedge clk);
+    raised = cycle + 6;
+    lock_cycle = raised + write_delay + offset;
+    pulse_cycle = lock_cycle - 1;
+    last = (lock_cycle > raised ? lock_cycle : raised) + 2;
+    while (cycle <= last) begin
+      if (cycle == raised) begin
+        raise_request(1, address, data);
+      end
+      if (cycle == lock_cycle) begin
+        port_locked = port_locked & ~locks;
+      end
+      if (cycle == lock_cycle + 2) begin
+        port_locked = port_locked | locks;
+      end
+      align_loss = cycle == pulse_cycle ? align_event : 1'b0;
+      parity_error = cycle == pulse_cycle ? parities : 8'h00;
+      if (cycle == pulse_cycle) begin
+        count_pulses(align_event, parities);
+      end
+      @(negedge clk);
+    end
+    align_loss = 1'b0;
+    parity_error = '0;
+    finish_access(ignored, error);
+    if (error) begin
+      fail($sformatf("timed write of 0x%03h ends with an error", address));
+    end
+  endtask
+
+  // Clearing write against events. Every bit is set first, the write clears clear_bits, and an
+  // event survives only from the write's own cycle on.
+  task automatic clear_against_events(logic [3:0] locks, bit align_event, logic [7:0] parities, int offset,
+                                      logic [31:0] clear_bits = ALARM_ALL);
+    logic [31:0] events;
+    logic [31:0] expected;
+    events = {26'h0, |parities, align_event, locks};
+    set_all_bits();
+    timed_write(ALARM, clear_bits, locks, align_event, parities, offset);
+    expected = (ALARM_ALL & ~clear_bits) | (offset >= 0 ? events : 32'h0);
+    expect_alarm(expected, $sformatf("after events 0x%02h at offset %0d from a write of 0x%02h", events, offset,
+                                     clear_bits));
+    write_register(ALARM, ALARM_ALL);
+  endtask
+
+  // Lock falls against a write that disables the port. CTRL still holds the port enabled in the
+  // cycle of that write.
+  task automatic disable_against_fall(int port, int offset);
+    logic [3:0] lock;
+    lock = 4'(1 << port);
+    write_register(ALARM, ALARM_ALL);
+    timed_write(CTRL, {28'h0, 4'hF & ~lock}, lock, 0, 8'h00, offset);
+    expect_alarm(offset <= 0 ? {28'h0, lock} : 32'h0, $sformatf("after port %0d fell at offset %0d from its disable",
+                                                                 port, offset));
+    write_register(CTRL, 32'hF);
+    write_register(ALARM, ALARM_ALL);
+  endtask
+
+  // Tests
+
+  // Events while the core is in reset, a read held across the release, and every lock falling
+  // in the first cycle after it, when the ports are disabled again
+  task automatic test_reset_release(int reset_cycles);
+    logic [31:0] data;
+    bit error;
+    longint released;
+    @(negedge clk);
+    rst_n = 1'b0;
+    port_locked = 4'hF;
+    for (int k = 0; k < reset_cycles; k++) begin
+      @(negedge clk);
+      align_loss = k % 2 == 0;
+      parity_error = k % 2 == 0 ? 8'hFF : 8'h00;
+      if (k == 3) begin
+        aligned = 1'b1;
+      end
+      if (k == 5) begin
+        aligned = 1'b0;
+      end
+    end
+    align_loss = 1'b0;
+    parity_error = '0;
+    raise_request(0, ALARM, 0);
+    @(negedge clk);
+    rst_n = 1'b1;
+    port_locked = 4'h0;
+    released = cycle;
+    finish_access(data, error);
+    note($sformatf("read held across the reset release answered %0d cycles after it", cycle - released));
+    checks++;
+    if (error) begin
+      fail("first read of ALARM after reset ends with an error");
+    end else if (data !== 32'h0) begin
+      fail($sformatf("first read of ALARM after reset: got 0x%08h, expected 0", data));
+    end
+    align_count = 0;
+    parity_count = '{default: 0};
+    expect_read(CTRL, 0);
+    check_counters();
+    expect_read(ALARM, 0);
+
+    // Every port enabled and locked again, which sets nothing
+    write_register(CTRL, 32'hF);
+    @(negedge clk);
+    port_locked = 4'hF;
+    repeat (4) @(negedge clk);
+    expect_read(ALARM, 0);
+  endtask
+
+  task automatic test_decode();
+    note("decode and unused bits");
+    expect_read(ALARM, 0);
+    write_register(ALARM, 32'hFFFF_FFFF);
+    expect_read(ALARM, 0);
+    expect_error(0, 12'h01C);
+    expect_error(1, 12'h01C);
+    set_all_bits();
+
+    // Writes that must leave ALARM alone
+    write_register(ALARM, 32'hFFFF_FFC0);
+    write_register(ALIGN_LOSS, 32'hFFFF_FFFF);
+    write_register(INSTANCE, 32'hFFFF_FFFF);
+    write_register(12'h418, 32'hFFFF_FFFF);
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_error(1, ALARM + 12'(offset));
+      expect_error(0, ALARM + 12'(offset));
+    end
+    expect_error(1, 12'h118);
+    expect_error(1, 12'h218);
+    expect_error(1, 12'h318);
+    expect_error(1, 12'h818);
+    expect_error(1, 12'hC18);
+    expect_read(ALARM, ALARM_ALL);
+    expect_read(ALARM, ALARM_ALL);
+    write_register(INSTANCE, 32'h0);
+  endtask
+
+  task automatic test_write_one_clears();
+    note("write of 1 clears, write of 0 keeps");
+    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+      set_all_bits();
+      write_register(ALARM, 32'h0);
+      expect_read(ALARM, ALARM_ALL);
+      write_register(ALARM, 32'(1) << bit_index);
+      expect_read(ALARM, ALARM_ALL & ~(32'(1) << bit_index));
+      write_register(ALARM, ALARM_ALL);
+      expect_read(ALARM, 0);
+    end
+  endtask
+
+  task automatic test_events();
+    note("each event sets its own bit");
+    for (int port = 0; port < 4; port++) begin
+      pulse(4'(1 << port), 0, 8'h00);
+      expect_read(ALARM, 32'(1) << port);
+      write_register(ALARM, ALARM_ALL);
+    end
+    pulse(4'h0, 1, 8'h00);
+    expect_read(ALARM, ALARM_ALIGN);
+    write_register(ALARM, ALARM_ALL);
+    for (int bank = 0; bank < 8; bank++) begin
+      pulse(4'h0, 0, 8'(1 << bank));
+      expect_read(ALARM, ALARM_PARITY);
+      write_register(ALARM, ALARM_ALL);
+    end
+    check_counters();
+
+    // A lock held low sets its bit once, at the fall
+    @(negedge clk);
+    port_locked[2] = 1'b0;
+    expect_read(ALARM, 32'h4);
+    write_register(ALARM, 32'h4);
+    repeat (20) @(negedge clk);
+    expect_read(ALARM, 0);
+    port_locked[2] = 1'b1;
+    repeat (4) @(negedge clk);
+    expect_read(ALARM, 0);
+
+    // A lock low for one cycle, and a fall of aligned without the counted pulse
+    @(negedge clk);
+    port_locked[1] = 1'b0;
+    @(negedge clk);
+    port_locked[1] = 1'b1;
+    expect_read(ALARM, 32'h2);
+    write_register(ALARM, ALARM_ALL);
+    aligned = 1'b1;
+    repeat (4) @(negedge clk);
+    aligned = 1'b0;
+    repeat (4) @(negedge clk);
+    expect_read(ALARM, 0);
+
+    // Disabled ports, and a port disabled while the others lose their lock
+    write_register(CTRL, 32'h0);
+    pulse(4'hF, 0, 8'h00);
+    expect_read(ALARM, 0);
+    write_register(CTRL, 32'h5);
+    pulse(4'hF, 0, 8'h00);
+    expect_read(ALARM, 32'h5);
+    write_register(ALARM, ALARM_ALL);
+    write_register(CTRL, 32'hF);
+  endtask
+
+  // Each event type at offsets -2 to +2 from the clearing write's cycle
+  task automatic test_clearing_cycle();
+    note("events against a clearing write");
+    for (int offset = -2; offset <= 2; offset++) begin
+      for (int port = 0; port < 4; port++) begin
+        clear_against_events(4'(1 << port), 0, 8'h00, offset);
+      end
+      clear_against_events(4'h0, 1, 8'h00, offset);
+      for (int bank = 0; bank < 8; bank++) begin
+        clear_against_events(4'h0, 0, 8'(1 << bank), offset);
+      end
+      clear_against_events(4'hF, 1, 8'hFF, offset);
+    end
+
+    // A write that clears other bits leaves the event's bit as it is
+    clear_against_events(4'h0, 1, 8'h00, -1, ALARM_ALL & ~ALARM_ALIGN);
+    clear_against_events(4'h8, 0, 8'h00, 0, 32'h07);
+
+    note("lock falls against a write that disables the port");
+    for (int offset = -2; offset <= 2; offset++) begin
+      for (int port = 0; port < 4; port++) begin
+        disable_against_fall(port, offset);
+      end
+    end
+  endtask
+
+  // ALIGN_LOSS and every PARITY_ERRk counted up to saturation and beyond
+  task automatic test_saturation();
+    note("counters to saturation");
+    test_reset_release(4);
+    for (int count = 0; count < 65534; count++) begin
+      @(negedge clk);
+      align_loss = 1'b1;
+      parity_error = 8'hFF;
+      count_pulses(1, 8'hFF);
+      @(negedge clk);
+      align_loss = 1'b0;
+      parity_error = 8'h00;
+    end
+    check_counters();
+    expect_read(ALARM, ALARM_ALIGN | ALARM_PARITY);
+    write_register(ALARM, ALARM_ALL);
+
+    // The pulse that saturates, then more on the saturated counters
+    pulse(4'h0, 1, 8'hFF);
+    expect_read(ALIGN_LOSS, 32'hFFFF);
+    expect_read(ALARM, ALARM_ALIGN | ALARM_PARITY);
+    write_register(ALARM, ALARM_ALL);
+    for (int round = 0; round < 2; round++) begin
+      pulse(4'h0, 1, 8'h00);
+      expect_read(ALARM, ALARM_ALIGN);
+      write_register(ALARM, ALARM_ALL);
+      for (int bank = 0; bank < 8; bank++) begin
+        pulse(4'h0, 0, 8'(1 << bank));
+        expect_read(ALARM, ALARM_PARITY);
+        write_register(ALARM, ALARM_ALL);
+      end
+    end
+    check_counters();
+
+    // Clearing writes against events on the saturated counters
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_against_events(4'h0, 1, 8'h80, offset);
+    end
+    check_counters();
+  endtask
+
+  // Core reset with every bit set, events in its cycles and a read held across its release
+  task automatic test_reset_clears();
+    note("core reset clears ALARM");
+    set_all_bits();
+    test_reset_release(4);
+    pulse(4'hF, 0, 8'h00);
+    expect_read(ALARM, 32'hF);
+    test_reset_release(9);
+  endtask
+
+  // Watchdog
+  initial begin
+    #2ms;
+    fail("watchdog: bench still running after 2 ms");
+    $display("BENCH FAIL (%0d failures)", failures);
+    $finish;
+  end
+
+  initial begin
+    port_locked = 4'h0;
+    repeat (6) @(negedge clk);
+    test_reset_release(6);
+    measure_write_delay();
+
+    test_decode();
+    test_write_one_clears();
+    test_events();
+    check_counters();
+    test_clearing_cycle();
+    check_counters();
+    test_saturation();
+    test_reset_clears();
+
+    $display("summary: %0d checks, %0d cycles", checks, cycle);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL (%0d failures)", failures);
+    end
+    $finish;
+  end
+
+endmodule
