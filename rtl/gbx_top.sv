// Receive gearbox top: four port partitions, clock roots, store and output core, APB
module gbx_top (
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,
  input  logic [131:0] pcs0_data,
  input  logic         pcs0_valid,
  input  logic [131:0] pcs1_data,
  input  logic         pcs1_valid,
  input  logic [131:0] pcs2_data,
  input  logic         pcs2_valid,
  input  logic [131:0] pcs3_data,
  input  logic         pcs3_valid,
  output logic [131:0] out0_data,
  output logic         out0_valid,
  output logic         out0_frame_start,
  output logic [131:0] out1_data,
  output logic         out1_valid,
  output logic         out1_frame_start,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  import gbx_pkg::*;

  // Clock roots
  logic [3:0] rx_clk_raw;
  logic [3:0] rx_clk;
  logic       core_clk_root;
  logic       apb_clk_root;

  assign rx_clk_raw = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};

  clock_mux u_rx_clk_mux0 (.clk0(rx_clk_raw[0]), .clk1(test_clk), .sel(test_mode), .clk(rx_clk[0]));
  clock_mux u_rx_clk_mux1 (.clk0(rx_clk_raw[1]), .clk1(test_clk), .sel(test_mode), .clk(rx_clk[1]));
  clock_mux u_rx_clk_mux2 (.clk0(rx_clk_raw[2]), .clk1(test_clk), .sel(test_mode), .clk(rx_clk[2]));
  clock_mux u_rx_clk_mux3 (.clk0(rx_clk_raw[3]), .clk1(test_clk), .sel(test_mode), .clk(rx_clk[3]));
  clock_mux u_core_clk_mux (.clk0(core_clk), .clk1(test_clk), .sel(test_mode), .clk(core_clk_root));
  clock_mux u_apb_clk_mux (.clk0(apb_clk), .clk1(test_clk), .sel(test_mode), .clk(apb_clk_root));

  // Top resets
  logic core_reset_n;
  logic core_rst_sync_n;
  logic apb_reset_n;
  logic apb_rst_sync_n;

  reset_sync u_core_reset_sync (.clk(core_clk_root), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst_n_out(core_reset_n));
  reset_pipe u_core_reset_pipe (.clk(core_clk_root), .rst_n_in(core_reset_n), .rst_n_out(core_rst_sync_n));
  reset_sync u_apb_reset_sync (.clk(apb_clk_root), .rst_n_in(apb_rst_n), .test_mode(test_mode), .rst_n_out(apb_reset_n));
  reset_pipe u_apb_reset_pipe (.clk(apb_clk_root), .rst_n_in(apb_reset_n), .rst_n_out(apb_rst_sync_n));

  // Port partitions
  logic [3:0]            rx_rst_n;
  logic [3:0][131:0]     pcs_data;
  logic [3:0]            pcs_valid;
  logic [3:0][EB_W-1:0]  eb_data;
  logic [3:0]            eb_valid;
  logic [3:0]            eb_ready;
  logic [3:0]            port_locked;
  logic [3:0]            stat_req;
  logic [3:0][5:0]       stat_addr;
  logic [3:0]            stat_ack;
  logic [3:0][31:0]      stat_rdata;
  logic [3:0]            port_enable;
  logic [9:0]            oh_repeat;

  assign rx_rst_n = {rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign pcs_data = {pcs3_data, pcs2_data, pcs1_data, pcs0_data};
  assign pcs_valid = {pcs3_valid, pcs2_valid, pcs1_valid, pcs0_valid};

  gbx_port u_port0 (
    .rx_clk(rx_clk[0]), .rx_rst_n(rx_rst_n[0]), .pcs_data(pcs_data[0]), .pcs_valid(pcs_valid[0]),
    .core_clk(core_clk_root), .core_rst_n(core_rst_n),
    .eb_data(eb_data[0]), .eb_valid(eb_valid[0]), .eb_ready(eb_ready[0]), .port_locked(port_locked[0]),
    .stat_req(stat_req[0]), .stat_addr(stat_addr[0]), .stat_ack(stat_ack[0]), .stat_rdata(stat_rdata[0]),
    .port_enable(port_enable[0]), .oh_repeat(oh_repeat),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0])
  );

  gbx_port u_port1 (
    .rx_clk(rx_clk[1]), .rx_rst_n(rx_rst_n[1]), .pcs_data(pcs_data[1]), .pcs_valid(pcs_valid[1]),
    .core_clk(core_clk_root), .core_rst_n(core_rst_n),
    .eb_data(eb_data[1]), .eb_valid(eb_valid[1]), .eb_ready(eb_ready[1]), .port_locked(port_locked[1]),
    .stat_req(stat_req[1]), .stat_addr(stat_addr[1]), .stat_ack(stat_ack[1]), .stat_rdata(stat_rdata[1]),
    .port_enable(port_enable[1]), .oh_repeat(oh_repeat),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4])
  );

  gbx_port u_port2 (
    .rx_clk(rx_clk[2]), .rx_rst_n(rx_rst_n[2]), .pcs_data(pcs_data[2]), .pcs_valid(pcs_valid[2]),
    .core_clk(core_clk_root), .core_rst_n(core_rst_n),
    .eb_data(eb_data[2]), .eb_valid(eb_valid[2]), .eb_ready(eb_ready[2]), .port_locked(port_locked[2]),
    .stat_req(stat_req[2]), .stat_addr(stat_addr[2]), .stat_ack(stat_ack[2]), .stat_rdata(stat_rdata[2]),
    .port_enable(port_enable[2]), .oh_repeat(oh_repeat),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8])
  );

  gbx_port u_port3 (
    .rx_clk(rx_clk[3]), .rx_rst_n(rx_rst_n[3]), .pcs_data(pcs_data[3]), .pcs_valid(pcs_valid[3]),
    .core_clk(core_clk_root), .core_rst_n(core_rst_n),
    .eb_data(eb_data[3]), .eb_valid(eb_valid[3]), .eb_ready(eb_ready[3]), .port_locked(port_locked[3]),
    .stat_req(stat_req[3]), .stat_addr(stat_addr[3]), .stat_ack(stat_ack[3]), .stat_rdata(stat_rdata[3]),
    .port_enable(port_enable[3]), .oh_repeat(oh_repeat),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12])
  );

  // Configuration and status
  logic [19:0]            group_id;
  logic [1:0][7:0]        instance_id;
  logic [255:0]           phy_map;
  logic [1:0][19:0][15:0] cal_a;
  logic [1:0][19:0][15:0] cal_b;
  logic                   aligned;
  logic                   align_loss;
  logic [7:0]             parity_error;

  // Store, alignment and output
  gbx_core u_core (
    .clk(core_clk_root), .rst_n(core_rst_sync_n), .test_mode(test_mode),
    .eb_data(eb_data), .eb_valid(eb_valid), .eb_ready(eb_ready), .port_locked(port_locked),
    .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id), .phy_map(phy_map),
    .cal_a(cal_a), .cal_b(cal_b),
    .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error),
    .out0_data(out0_data), .out0_valid(out0_valid), .out0_frame_start(out0_frame_start),
    .out1_data(out1_data), .out1_valid(out1_valid), .out1_frame_start(out1_frame_start)
  );

  // APB bridge and register file
  logic        bus_req;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;

  gbx_apb_bridge u_apb (
    .clk(apb_clk_root), .rst_n(apb_rst_sync_n), .core_reset_n(core_reset_n),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .bus_req(bus_req), .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err)
  );

  gbx_regfile u_regs (
    .clk(core_clk_root), .rst_n(core_rst_sync_n),
    .bus_req(bus_req), .bus_addr(bus_addr), .bus_write(bus_write), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_err(bus_err),
    .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(stat_ack), .stat_rdata(stat_rdata),
    .port_enable(port_enable), .oh_repeat(oh_repeat), .group_id(group_id), .instance_id(instance_id),
    .phy_map(phy_map), .cal_a(cal_a), .cal_b(cal_b),
    .port_locked(port_locked), .aligned(aligned), .align_loss(align_loss), .parity_error(parity_error)
  );

  // The flow stitches the top's own chains
  assign scan_out[24:16] = '0;

endmodule
