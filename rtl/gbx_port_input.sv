// PCS input register
module gbx_port_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] pcs_data,
  input  logic         pcs_valid,
  output logic [131:0] word_data,
  output logic         word_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pcs_valid;
    end
  end

  // Qualified by word_valid, so no reset
  always_ff @(posedge clk) begin
    word_data <= pcs_data;
  end

endmodule
