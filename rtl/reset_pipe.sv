// Synchronous reset of a domain, two plain flops behind its reset synchronizer
module reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] pipe_reg;

  always_ff @(posedge clk) begin
    pipe_reg <= {pipe_reg[0], rst_n_in};
  end

  assign rst_n_out = pipe_reg[1];

endmodule
