// Scan shift through every chain of the stitched netlists
`timescale 1ns/1ps

module scan_shift_tb;

  `include "gbx_top_signals.svh"
  `include "scan_chains.svh"

  localparam int CHAINS = 25;
  localparam int EXTRA_BITS = 64;

  gbx_top dut (.*);

  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic expected;
  bit failed;

  initial begin
    // Shift mode with every reset released and the functional clocks still
    test_mode = 1;
    scan_en = 1;
    rx_rst_n_0 = 1;
    rx_rst_n_1 = 1;
    rx_rst_n_2 = 1;
    rx_rst_n_3 = 1;
    core_rst_n = 1;
    apb_rst_n = 1;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (CHAIN_LENGTH[k] > longest) ? CHAIN_LENGTH[k] : longest;
      checked[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    // Every flop starts unknown, so a chain shows its first known bit after as many edges as it has flops
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(1);
      end
      sent.push_back(scan_in);
      #5 test_clk = 1;
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle + 1 >= CHAIN_LENGTH[k]) begin
          expected = sent[cycle + 1 - CHAIN_LENGTH[k]][k] ^ CHAIN_INVERTS[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (first_wrong[k] < 0) begin
              first_wrong[k] = cycle;
            end
          end
        end
      end
      #4 test_clk = 0;
    end

    // Results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %4d wrong%s", k, CHAIN_LENGTH[k], checked[k], wrong[k],
               (wrong[k] > 0) ? $sformatf(", first after edge %0d", first_wrong[k]) : "");
      if (wrong[k] > 0 || checked[k] < EXTRA_BITS) begin
        failed = 1;
      end
    end
    if (failed) begin
      $error("a scan chain does not shift");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
