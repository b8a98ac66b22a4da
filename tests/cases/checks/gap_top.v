// Small top for the test clock gap check: u_port0 fed as the layout does, u_port1 with its
// rx clock six buffers late, u_port2 with its rx clock pin off the test clock
module gbx_top (test_clk, test_mode, core_clk, rx_clk_0, rx_clk_1, rx_clk_2);
  input test_clk;
  input test_mode;
  input core_clk;
  input rx_clk_0;
  input rx_clk_1;
  input rx_clk_2;

  wire select_n;
  wire core_root;
  wire tap;
  wire core_leaf;
  wire rx_pin_0;
  wire rx_mux_1;
  wire [5:0] late_rx;

  // Core clock root and tree
  INVx2_ASAP7_75t_R select_inverter (.A(test_mode), .Y(select_n));
  AO22x2_ASAP7_75t_R core_clock_mux (.A1(test_mode), .A2(test_clk), .B1(select_n), .B2(core_clk), .Y(core_root));
  BUFx4_ASAP7_75t_R core_buffer (.A(core_root), .Y(tap));
  BUFx4_ASAP7_75t_R core_leaf_buffer (.A(tap), .Y(core_leaf));

  // Rx clock muxes with their test input on the core tree
  AO22x2_ASAP7_75t_R rx_clock_mux_0 (.A1(test_mode), .A2(tap), .B1(select_n), .B2(rx_clk_0), .Y(rx_pin_0));
  AO22x2_ASAP7_75t_R rx_clock_mux_1 (.A1(test_mode), .A2(tap), .B1(select_n), .B2(rx_clk_1), .Y(rx_mux_1));
  BUFx2_ASAP7_75t_R late_buffer_0 (.A(rx_mux_1), .Y(late_rx[0]));
  BUFx2_ASAP7_75t_R late_buffer_1 (.A(late_rx[0]), .Y(late_rx[1]));
  BUFx2_ASAP7_75t_R late_buffer_2 (.A(late_rx[1]), .Y(late_rx[2]));
  BUFx2_ASAP7_75t_R late_buffer_3 (.A(late_rx[2]), .Y(late_rx[3]));
  BUFx2_ASAP7_75t_R late_buffer_4 (.A(late_rx[3]), .Y(late_rx[4]));
  BUFx2_ASAP7_75t_R late_buffer_5 (.A(late_rx[4]), .Y(late_rx[5]));

  gbx_port u_port0 (.core_clk(core_leaf), .rx_clk(rx_pin_0));
  gbx_port u_port1 (.core_clk(core_leaf), .rx_clk(late_rx[5]));
  gbx_port u_port2 (.core_clk(core_leaf), .rx_clk(rx_clk_2));
endmodule
