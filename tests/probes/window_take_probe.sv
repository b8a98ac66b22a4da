// Takes of a write window at the full take rate of errors, bound into every gbx_write_window
module window_take_probe #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic eb_valid,
  input logic eb_ready
);

  import gbx_bench_pkg::*;

  longint takes = 0;
  longint chances = 0;
  bit took_before = 0;

  // A window may take in a cycle with eb_valid high and no take in the cycle before. The values
  // read at the edge are those of the cycle that it ends.
  always @(posedge clk) begin
    if (full_take_rate_on && eb_valid === 1'b1 && !took_before) begin
      chances++;
      if (eb_ready === 1'b1) begin
        takes++;
      end
    end
    took_before = eb_ready === 1'b1;
  end

  final begin
    $display("probe: port %0d took %0d words in %0d cycles in which it could (%0.2f%%)", PORT, takes, chances,
             chances == 0 ? 0.0 : 100.0 * real'(takes) / real'(chances));
    if (chances == 0 || real'(takes) < 0.95 * real'(chances)) begin
      $display("probe: port %0d FAIL, below 95%% of its chances", PORT);
    end
  end

endmodule

bind gbx_write_window window_take_probe #(.PORT(PORT)) u_window_take_probe (
  .clk(clk), .eb_valid(eb_valid), .eb_ready(eb_ready)
);
