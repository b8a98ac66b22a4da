// Small partition for the timing checks, with its port registers clocked late and one Gray
// pointer bit delayed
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
  wire late_clock_net_0;
  wire late_clock_net_1;
  wire late_clock_net_2;
  wire late_clock_net_3;
  wire late_clock_net_4;
  wire late_clock_net_5;
  wire late_clock_net_6;
  wire late_clock_net_7;
  wire late_clock_net_8;
  wire port_leaf;
  wire late_bit_net_0;
  wire late_bit_net_1;
  wire late_bit_net_2;
  wire late_bit_net_3;
  wire late_bit_net_4;
  wire late_bit_net_5;
  wire late_bit_net_6;
  wire late_bit_net_7;
  wire late_bit_net_8;
  wire write_late_1;

  BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk), .Y(core_leaf));
  BUFx4_ASAP7_75t_R rx_clock_buffer (.A(rx_clk), .Y(rx_leaf));
  BUFx2_ASAP7_75t_R late_clock_0 (.A(core_leaf), .Y(late_clock_net_0));
  BUFx2_ASAP7_75t_R late_clock_1 (.A(late_clock_net_0), .Y(late_clock_net_1));
  BUFx2_ASAP7_75t_R late_clock_2 (.A(late_clock_net_1), .Y(late_clock_net_2));
  BUFx2_ASAP7_75t_R late_clock_3 (.A(late_clock_net_2), .Y(late_clock_net_3));
  BUFx2_ASAP7_75t_R late_clock_4 (.A(late_clock_net_3), .Y(late_clock_net_4));
  BUFx2_ASAP7_75t_R late_clock_5 (.A(late_clock_net_4), .Y(late_clock_net_5));
  BUFx2_ASAP7_75t_R late_clock_6 (.A(late_clock_net_5), .Y(late_clock_net_6));
  BUFx2_ASAP7_75t_R late_clock_7 (.A(late_clock_net_6), .Y(late_clock_net_7));
  BUFx2_ASAP7_75t_R late_clock_8 (.A(late_clock_net_7), .Y(late_clock_net_8));
  BUFx2_ASAP7_75t_R late_clock_9 (.A(late_clock_net_8), .Y(port_leaf));
  BUFx2_ASAP7_75t_R late_bit_0 (.A(write_1), .Y(late_bit_net_0));
  BUFx2_ASAP7_75t_R late_bit_1 (.A(late_bit_net_0), .Y(late_bit_net_1));
  BUFx2_ASAP7_75t_R late_bit_2 (.A(late_bit_net_1), .Y(late_bit_net_2));
  BUFx2_ASAP7_75t_R late_bit_3 (.A(late_bit_net_2), .Y(late_bit_net_3));
  BUFx2_ASAP7_75t_R late_bit_4 (.A(late_bit_net_3), .Y(late_bit_net_4));
  BUFx2_ASAP7_75t_R late_bit_5 (.A(late_bit_net_4), .Y(late_bit_net_5));
  BUFx2_ASAP7_75t_R late_bit_6 (.A(late_bit_net_5), .Y(late_bit_net_6));
  BUFx2_ASAP7_75t_R late_bit_7 (.A(late_bit_net_6), .Y(late_bit_net_7));
  BUFx2_ASAP7_75t_R late_bit_8 (.A(late_bit_net_7), .Y(late_bit_net_8));
  BUFx2_ASAP7_75t_R late_bit_9 (.A(late_bit_net_8), .Y(write_late_1));

  SDFHx1_ASAP7_75t_R \eb_ready_q$_DFF_P_ (.CLK(port_leaf), .D(eb_ready), .SE(1'b0), .SI(1'b0), .QN(ready_n));
  SDFHx1_ASAP7_75t_R \eb_valid$_DFF_P_ (.CLK(port_leaf), .D(ready_n), .SE(1'b0), .SI(1'b0), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(eb_valid));

  SDFHx1_ASAP7_75t_R \u_eb.write_gray[0]$_DFFE_PP_ (.CLK(rx_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_0));
  SDFHx1_ASAP7_75t_R \u_eb.write_gray[1]$_DFFE_PP_ (.CLK(rx_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_1));
  SDFHx1_ASAP7_75t_R \u_eb.u_write_gray_sync.sync_reg[0]$_DFF_P_ (.CLK(core_leaf), .D(write_0), .SE(1'b0), .SI(1'b0), .QN(write_seen_0));
  SDFHx1_ASAP7_75t_R \u_eb.u_write_gray_sync.sync_reg[1]$_DFF_P_ (.CLK(core_leaf), .D(write_late_1), .SE(1'b0), .SI(1'b0), .QN(write_seen_1));

  SDFHx1_ASAP7_75t_R \u_eb.read_gray[0]$_DFFE_PP_ (.CLK(core_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_0));
  SDFHx1_ASAP7_75t_R \u_eb.read_gray[1]$_DFFE_PP_ (.CLK(core_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_1));
  SDFHx1_ASAP7_75t_R \u_eb.u_read_gray_sync.sync_reg[0]$_DFF_P_ (.CLK(rx_leaf), .D(read_0), .SE(1'b0), .SI(1'b0), .QN(read_seen_0));
  SDFHx1_ASAP7_75t_R \u_eb.u_read_gray_sync.sync_reg[1]$_DFF_P_ (.CLK(rx_leaf), .D(read_1), .SE(1'b0), .SI(1'b0), .QN(read_seen_1));
endmodule
