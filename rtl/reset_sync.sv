// Reset synchronizer: asynchronous assertion, release after STAGES clock edges
module reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] sync_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_reg <= '0;
    end else begin
      sync_reg <= {sync_reg[STAGES-2:0], 1'b1};
    end
  end

  // Scan shift and capture see the reset port directly
  assign rst_n_out = test_mode ? rst_n_in : sync_reg[STAGES-1];

endmodule
