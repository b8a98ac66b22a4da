// Small top for the timing checks: one partition, a register on each side of its boundary
module gbx_top (core_clk, rx_clk_0, data_in, data_out);
  input core_clk;
  input rx_clk_0;
  input data_in;
  output data_out;

  wire top_clk;
  wire ready_n;
  wire ready;
  wire valid;
  wire valid_n;

  BUFx4_ASAP7_75t_R top_clock_buffer (.A(core_clk), .Y(top_clk));
  SDFHx1_ASAP7_75t_R ready_reg (.CLK(top_clk), .D(data_in), .SE(1'b0), .SI(1'b0), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(ready));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(top_clk), .D(valid), .SE(1'b0), .SI(1'b0), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(data_out));

  gbx_port u_port0 (.core_clk(core_clk), .rx_clk(rx_clk_0), .eb_ready(ready), .eb_valid(valid));
endmodule
