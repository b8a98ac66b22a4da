// Small partition for the timing checks: port registers and a two-bit Gray pointer each way
module gbx_port (core_clk, rx_clk, eb_ready, eb_valid);
  input core_clk;
  input rx_clk;
  input eb_ready;
  output eb_valid;

  wire core_leaf;
  wire rx_leaf;
  wire ready_n;
  wire valid_n;
  wire write_0;
  wire write_1;
  wire read_0;
  wire read_1;
  wire write_seen_0;
  wire write_seen_1;
  wire read_seen_0;
  wire read_seen_1;

  BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk), .Y(core_leaf));
  BUFx4_ASAP7_75t_R rx_clock_buffer (.A(rx_clk), .Y(rx_leaf));

  SDFHx1_ASAP7_75t_R \eb_ready_q$_DFF_P_ (.CLK(core_leaf), .D(eb_ready), .SE(1'b0), .SI(1'b0), .QN(ready_n));
  SDFHx1_ASAP7_75t_R \eb_valid$_DFF_P_ (.CLK(core_leaf), .D(ready_n), .SE(1'b0), .SI(1'b0), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(eb_valid));

  SDFHx1_ASAP7_75t_R \u_eb.write_gray[0]$_DFFE_PP_ (.CLK(rx_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_0));
  SDFHx1_ASAP7_75t_R \u_eb.write_gray[1]$_DFFE_PP_ (.CLK(rx_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_1));
  SDFHx1_ASAP7_75t_R \u_eb.u_write_gray_sync.sync_reg[0]$_DFF_P_ (.CLK(core_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_seen_0));
  SDFHx1_ASAP7_75t_R \u_eb.u_write_gray_sync.sync_reg[1]$_DFF_P_ (.CLK(core_leaf), .D(write_1), .SE(1'b0), .SI(1'b0), .QN(write_seen_1));

  SDFHx1_ASAP7_75t_R \u_eb.read_gray[0]$_DFFE_PP_ (.CLK(core_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_0));
  SDFHx1_ASAP7_75t_R \u_eb.read_gray[1]$_DFFE_PP_ (.CLK(core_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_1));
  SDFHx1_ASAP7_75t_R \u_eb.u_read_gray_sync.sync_reg[0]$_DFF_P_ (.CLK(rx_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_seen_0));
  SDFHx1_ASAP7_75t_R \u_eb.u_read_gray_sync.sync_reg[1]$_DFF_P_ (.CLK(rx_leaf), .D(read_1), .SE(1'b0), .SI(1'b0), .QN(read_seen_1));
endmodule
