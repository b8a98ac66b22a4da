// Control outputs, bank clocks and register reads known after reset, from a four-state start
`timescale 1ns/1ps

module xprop_tb;

  `include "gbx_top_signals.svh"

  gbx_top dut (.*);

  // Clocks at their functional periods
  // The core half period of the grade under check, 0.5 ns unless the run gives another
`ifndef CORE_HALF_PERIOD
`define CORE_HALF_PERIOD 0.5
`endif
  always #(`CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #1.28 rx_clk_0 = ~rx_clk_0;
  always #1.281 rx_clk_1 = ~rx_clk_1;
  always #1.279 rx_clk_2 = ~rx_clk_2;
  always #1.2805 rx_clk_3 = ~rx_clk_3;
  always #5 apb_clk = ~apb_clk;

  // Control outputs of the top and of every partition
  wire [5:0] top_controls = {out0_valid, out0_frame_start, out1_valid, out1_frame_start, apb_pready, apb_pslverr};
  wire [11:0] port_controls = {dut.u_port0.eb_valid, dut.u_port0.port_locked, dut.u_port0.stat_ack,
                               dut.u_port1.eb_valid, dut.u_port1.port_locked, dut.u_port1.stat_ack,
                               dut.u_port2.eb_valid, dut.u_port2.port_locked, dut.u_port2.stat_ack,
                               dut.u_port3.eb_valid, dut.u_port3.port_locked, dut.u_port3.stat_ack};

  bit checking = 0;
  int samples = 0;
  int unknown = 0;

  // Macro clock pins in the high phase of core_clk
  // Behind a bank clock gate the pin is the gate's latch, so it is known only once the gate's
  // enable was known while the clock was low.
  wire [15:0] macro_clocks = {
    dut.\u_core.u_store.u_bank0_lo.u_macro .clk, dut.\u_core.u_store.u_bank0_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank1_lo.u_macro .clk, dut.\u_core.u_store.u_bank1_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank2_lo.u_macro .clk, dut.\u_core.u_store.u_bank2_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank3_lo.u_macro .clk, dut.\u_core.u_store.u_bank3_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank4_lo.u_macro .clk, dut.\u_core.u_store.u_bank4_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank5_lo.u_macro .clk, dut.\u_core.u_store.u_bank5_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank6_lo.u_macro .clk, dut.\u_core.u_store.u_bank6_hi.u_macro .clk,
    dut.\u_core.u_store.u_bank7_lo.u_macro .clk, dut.\u_core.u_store.u_bank7_hi.u_macro .clk};
`ifdef BANK_CLOCK_GATES
  wire [7:0] gate_latches = {
    dut.\u_core.u_store.u_bank0_gate.u_icg .GCLK, dut.\u_core.u_store.u_bank1_gate.u_icg .GCLK,
    dut.\u_core.u_store.u_bank2_gate.u_icg .GCLK, dut.\u_core.u_store.u_bank3_gate.u_icg .GCLK,
    dut.\u_core.u_store.u_bank4_gate.u_icg .GCLK, dut.\u_core.u_store.u_bank5_gate.u_icg .GCLK,
    dut.\u_core.u_store.u_bank6_gate.u_icg .GCLK, dut.\u_core.u_store.u_bank7_gate.u_icg .GCLK};
`else
  wire [7:0] gate_latches = '0;
`endif
  int clock_samples = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      #0.25;
      clock_samples++;
      if ($isunknown({macro_clocks, gate_latches})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t: unknown clock at the banks, macros %b, gates %b", $time, macro_clocks, gate_latches);
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({top_controls, port_controls})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t: unknown control output, top %b, partitions %b", $time, top_controls, port_controls);
        end
      end
    end
  end

  // Register reads after reset, every bit of the answer known
  string unknown_reads = "";

  task automatic apb_read(input logic [11:0] address, input string name);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1;
    apb_penable <= 0;
    @(posedge apb_clk);
    apb_penable <= 1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1 && samples < 10000);
    $display("read 0x%03h (%s): data %h, error %b", address, name, apb_prdata, apb_pslverr);
    if ($isunknown({apb_prdata, apb_pslverr})) begin
      unknown++;
      $display("FAIL read of %s at 0x%03h: unknown bits in data or error", name, address);
      if (unknown_reads != "") begin
        unknown_reads = {unknown_reads, ", "};
      end
      unknown_reads = {unknown_reads, $sformatf("%s (0x%03h)", name, address)};
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // Every reset held over twenty cycles of the slowest clock, then released together. Checks
  // start once the reset synchronizers and pipes have let go in every domain.
  initial begin
    #200;
    rx_rst_n_0 = 1;
    rx_rst_n_1 = 1;
    rx_rst_n_2 = 1;
    rx_rst_n_3 = 1;
    core_rst_n = 1;
    apb_rst_n = 1;
    #100;
    checking = 1;
    #500;
    apb_read(12'h008, "STATUS");
    apb_read(12'h000, "CTRL");
    apb_read(12'h018, "ALARM");
    #500;
    checking = 0;

    $display("%0d samples of the control outputs and %0d of the bank clocks, %0d unknown", samples, clock_samples, unknown);
    if (unknown > 0 || samples == 0 || clock_samples == 0) begin
      $error("unknown control output, bank clock or register read after reset");
      if (unknown_reads == "") begin
        $display("XPROP FAIL");
      end else begin
        $display("XPROP FAIL, unknown read of %s", unknown_reads);
      end
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
