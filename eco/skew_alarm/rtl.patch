# Release 1.3: ALARM bit 6, skew timeout, a pulse from the aligner and a sticky bit in the register file.
# Applied with patch -p1 after release 1.1's and 1.2's patches; see eco/skew_alarm/README.rst.
--- a/rtl/gbx_aligner.sv
+++ b/rtl/gbx_aligner.sv
@@ -3,7 +3,8 @@
 // port's next multiframe start. If the last one starts more than 400 cycles after the first, we
 // clear everything and re-arm for the next multiframe. A lock loss, a misplaced multiframe
 // start, a port a whole ring ahead of the reader or a full overhead queue drops the alignment,
-// and we wait for lock again.
+// and we wait for lock again. An attempt abandoned with the skew timer at its limit and not
+// every port started gives one skew_timeout pulse, a cycle later.
 module gbx_aligner (
   input  logic       clk,
   input  logic       rst_n,
@@ -17,6 +18,7 @@
   output logic       restart,
   output logic       aligned,
   output logic       align_loss,
+  output logic       skew_timeout,
   output logic [9:0] repeat_rows,
   output logic [21:0] mfs_blocks
 );
@@ -88,9 +90,11 @@
     if (!rst_n) begin
       restart <= 1'b0;
       align_loss <= 1'b0;
+      skew_timeout <= 1'b0;
     end else begin
       restart <= begin_arm || abandon || drop;
       align_loss <= drop;
+      skew_timeout <= state == WAIT_START && !restart && late && !(&started);
     end
   end
 
--- a/rtl/gbx_core.sv
+++ b/rtl/gbx_core.sv
@@ -15,6 +15,7 @@
   input  logic [1:0][19:0][15:0]                  cal_b,
   output logic                                    aligned,
   output logic                                    align_loss,
+  output logic                                    skew_timeout,
   output logic [7:0]                              parity_error,
   output logic [131:0]                            out0_data,
   output logic                                    out0_valid,
@@ -47,7 +48,8 @@
   gbx_aligner u_aligner (
     .clk(clk), .rst_n(rst_n), .port_locked(port_locked), .started(started), .mfs_error(mfs_error),
     .overflow(overflow), .queue_overflow(queue_overflow), .oh_repeat(oh_repeat), .armed(armed),
-    .restart(restart), .aligned(aligned), .align_loss(align_loss), .repeat_rows(repeat_rows),
+    .restart(restart), .aligned(aligned), .align_loss(align_loss), .skew_timeout(skew_timeout),
+    .repeat_rows(repeat_rows),
     .mfs_blocks(mfs_blocks)
   );
 
--- a/rtl/gbx_regfile.sv
+++ b/rtl/gbx_regfile.sv
@@ -1,5 +1,6 @@
 // Configuration and status registers on core_clk, reached from the APB bridge.
-// Release 1.1 adds ALARM at 0x018, sticky bits that a write of 1 clears.
+// Release 1.1 adds ALARM at 0x018, sticky bits that a write of 1 clears; release 1.3 adds its
+// bit 6, skew timeout.
 // A request from the bridge is served while its synchronized level stays high, answered with
 // bus_ack, and forgotten when it falls. Partition status reads go out as a second four-phase
 // handshake to the port and end with an error after 256 cycles without an answer.
@@ -27,6 +28,7 @@
   input  logic [3:0]             port_locked,
   input  logic                   aligned,
   input  logic                   align_loss,
+  input  logic                   skew_timeout,
   input  logic [7:0]             parity_error
 );
 
@@ -84,7 +86,7 @@
   logic [7:0][15:0]  parity_count;
   logic              align_loss_seen;
   logic [7:0]        parity_seen;
-  logic [5:0]        alarm_reg;
+  logic [6:0]        alarm_reg;
   logic              write_now;
 
   assign write_now = state == DECODE && request && write && mapped;
@@ -155,12 +157,14 @@
   // Sticky alarms
   // Lock lost is a fall of port_locked (status_reg holds the last cycle's level) on an enabled
   // port; alignment lost and parity error are the events that ALIGN_LOSS and PARITY_ERRk count,
-  // also once those have saturated. An event in the cycle of a clearing write wins.
-  logic [5:0] alarm_event;
-  logic [5:0] alarm_clear;
-
-  assign alarm_event = {|parity_seen, align_loss_seen, status_reg[3:0] & ~port_locked & enable_reg};
-  assign alarm_clear = write_now && index == 6'd6 ? write_data[5:0] : 6'd0;
+  // also once those have saturated. Skew timeout is the aligner's registered pulse. An event in
+  // the cycle of a clearing write wins.
+  logic [6:0] alarm_event;
+  logic [6:0] alarm_clear;
+
+  assign alarm_event = {skew_timeout, |parity_seen, align_loss_seen,
+                        status_reg[3:0] & ~port_locked & enable_reg};
+  assign alarm_clear = write_now && index == 6'd6 ? write_data[6:0] : 7'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -182,7 +186,7 @@
       6'd3: word[19:0] = group_reg;
       6'd4: word[15:0] = instance_reg;
       6'd5: word[15:0] = align_loss_count;
-      6'd6: word[5:0] = alarm_reg;
+      6'd6: word[6:0] = alarm_reg;
       default: begin
       end
     endcase
--- a/rtl/gbx_top.sv
+++ b/rtl/gbx_top.sv
@@ -132,6 +132,7 @@
   logic [1:0][19:0][15:0] cal_b;
   logic                   aligned;
   logic                   align_loss;
+  logic                   skew_timeout;
   logic [7:0]             parity_error;
 
   // Store, alignment and output
@@ -140,7 +141,8 @@
     .eb_data(eb_data), .eb_valid(eb_valid), .eb_ready(eb_ready), .port_locked(port_locked),
     .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id), .phy_map(phy_map),
     .cal_a(cal_a), .cal_b(cal_b),
-    .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error),
+    .aligned(aligned), .align_loss(align_loss), .skew_timeout(skew_timeout),
+    .parity_error(parity_error),
     .out0_data(out0_data), .out0_valid(out0_valid), .out0_frame_start(out0_frame_start),
     .out1_data(out1_data), .out1_valid(out1_valid), .out1_frame_start(out1_frame_start)
   );
@@ -169,7 +171,8 @@
     .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(stat_ack), .stat_rdata(stat_rdata),
     .port_enable(port_enable), .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id),
     .phy_map(phy_map), .cal_a(cal_a), .cal_b(cal_b),
-    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error)
+    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .skew_timeout(skew_timeout),
+    .parity_error(parity_error)
   );
 
   // The flow stitches the top's own chains
