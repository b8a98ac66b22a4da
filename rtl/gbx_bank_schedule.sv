// Pin-cycle counter and the bank offered to each port
module gbx_bank_schedule (
  input  logic           clk,
  input  logic           rst_n,
  output logic           pin_parity,
  output logic [3:0][7:0] offer
);

  import gbx_pkg::*;

  logic [2:0] pin_cycle;
  logic [2:0] next_cycle;

  assign next_cycle = pin_cycle + 3'd1;

  // Offers are registered one cycle ahead, so each one is a flop at the write crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_cycle <= '0;
      for (int p = 0; p < PORTS; p++) begin
        offer[p] <= 8'b1 << {2'(p), 1'b1};
      end
    end else begin
      pin_cycle <= next_cycle;
      for (int p = 0; p < PORTS; p++) begin
        offer[p] <= 8'b1 << {2'(p) + next_cycle[2:1], ~next_cycle[0]};
      end
    end
  end

  assign pin_parity = pin_cycle[0];

endmodule
