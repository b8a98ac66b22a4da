# Release 1.1: the ALARM register (0x018) in the register file.
# Applied with patch -p1 to a copy of the released sources; see eco/README.rst.
--- a/rtl/gbx_regfile.sv
+++ b/rtl/gbx_regfile.sv
@@ -1,4 +1,5 @@
 // Configuration and status registers on core_clk, reached from the APB bridge.
+// Release 1.1 adds ALARM at 0x018, sticky bits that a write of 1 clears.
 // A request from the bridge is served while its synchronized level stays high, answered with
 // bus_ack, and forgotten when it falls. Partition status reads go out as a second four-phase
 // handshake to the port and end with an error after 256 cycles without an answer.
@@ -68,7 +69,7 @@
   assign port = address[9:8];
   assign local_space = address[11:8] == 4'h0 && address[1:0] == 2'b00;
   assign status_space = address[11:10] == 2'b01 && address[1:0] == 2'b00;
-  assign mapped = local_space && index != 6'd6 && index != 6'd7;
+  assign mapped = local_space && index != 6'd7;
   assign timeout = timer == 8'hFF;
 
   // Registers
@@ -83,6 +84,7 @@
   logic [7:0][15:0]  parity_count;
   logic              align_loss_seen;
   logic [7:0]        parity_seen;
+  logic [5:0]        alarm_reg;
   logic              write_now;
 
   assign write_now = state == DECODE && request && write && mapped;
@@ -150,6 +152,24 @@
     end
   end
 
+  // Sticky alarms
+  // Lock lost is a fall of port_locked (status_reg holds the last cycle's level) on an enabled
+  // port; alignment lost and parity error are the events that ALIGN_LOSS and PARITY_ERRk count,
+  // also once those have saturated. An event in the cycle of a clearing write wins.
+  logic [5:0] alarm_event;
+  logic [5:0] alarm_clear;
+
+  assign alarm_event = {|parity_seen, align_loss_seen, status_reg[3:0] & ~port_locked & enable_reg};
+  assign alarm_clear = write_now && index == 6'd6 ? write_data[5:0] : 6'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alarm_reg <= '0;
+    end else begin
+      alarm_reg <= (alarm_reg & ~alarm_clear) | alarm_event;
+    end
+  end
+
   // Read mux
   logic [31:0] word;
 
@@ -162,6 +182,7 @@
       6'd3: word[19:0] = group_reg;
       6'd4: word[15:0] = instance_reg;
       6'd5: word[15:0] = align_loss_count;
+      6'd6: word[5:0] = alarm_reg;
       default: begin
       end
     endcase
