// Aligner, write windows, block store, reader and overhead rebuild on core_clk
module gbx_core (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic [3:0][gbx_pkg::EB_W-1:0]           eb_data,
  input  logic [3:0]                              eb_valid,
  output logic [3:0]                              eb_ready,
  input  logic [3:0]                              port_locked,
  input  logic [9:0]                              oh_repeat,
  input  logic [19:0]                             group_id,
  input  logic [1:0][7:0]                         instance_id,
  input  logic [255:0]                            phy_map,
  input  logic [1:0][19:0][15:0]                  cal_a,
  input  logic [1:0][19:0][15:0]                  cal_b,
  output logic                                    aligned,
  output logic                                    align_loss,
  output logic [7:0]                              parity_error,
  output logic [131:0]                            out0_data,
  output logic                                    out0_valid,
  output logic                                    out0_frame_start,
  output logic [131:0]                            out1_data,
  output logic                                    out1_valid,
  output logic                                    out1_frame_start
);

  import gbx_pkg::*;

  // Schedule
  logic            pin_parity;
  logic [3:0][7:0] offer;

  gbx_bank_schedule u_schedule (
    .clk(clk), .rst_n(rst_n), .pin_parity(pin_parity), .offer(offer)
  );

  // Aligner
  logic       armed;
  logic       restart;
  logic [9:0] repeat_rows;
  logic [21:0] mfs_blocks;
  logic [3:0] started;
  logic [3:0] mfs_error;
  logic [3:0] overflow;
  logic [1:0] queue_overflow;

  gbx_aligner u_aligner (
    .clk(clk), .rst_n(rst_n), .port_locked(port_locked), .started(started), .mfs_error(mfs_error),
    .overflow(overflow), .queue_overflow(queue_overflow), .oh_repeat(oh_repeat), .armed(armed),
    .restart(restart), .aligned(aligned), .align_loss(align_loss), .repeat_rows(repeat_rows),
    .mfs_blocks(mfs_blocks)
  );

  // Write windows
  logic [3:0][7:0]              write_request;
  logic [3:0][7:0][BLOCK_W-1:0] entry_block;
  logic [3:0][7:0][1:0]         entry_parity;
  logic [3:0][7:0][5:0]         entry_word;
  logic                         read_issue;
  logic [8:0]                   read_index;
  logic [3:0]                   port_written;
  logic [1:0]                   oh_push;
  logic [1:0][2:0]              oh_num;
  logic [1:0]                   oh_c;
  logic [1:0]                   oh_cr;
  logic [1:0]                   oh_ca;
  logic [1:0]                   oh_crc_bad;

  gbx_write_window #(.PORT(0)) u_window0 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clear(restart), .armed(armed), .mfs_blocks(mfs_blocks),
    .eb_data(eb_data[0]), .eb_valid(eb_valid[0]), .eb_ready(eb_ready[0]),
    .offer(offer[0]), .write_request(write_request[0]), .entry_block(entry_block[0]),
    .entry_parity(entry_parity[0]), .entry_word(entry_word[0]),
    .read_issue(read_issue), .read_bank_index(read_index[2:0]), .next_written(port_written[0]),
    .started(started[0]), .mfs_error(mfs_error[0]), .overflow(overflow[0]),
    .oh_push(oh_push[0]), .oh_num(oh_num[0]), .oh_c(oh_c[0]), .oh_cr(oh_cr[0]), .oh_ca(oh_ca[0]),
    .oh_crc_bad(oh_crc_bad[0])
  );

  gbx_write_window #(.PORT(1)) u_window1 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clear(restart), .armed(armed), .mfs_blocks(mfs_blocks),
    .eb_data(eb_data[1]), .eb_valid(eb_valid[1]), .eb_ready(eb_ready[1]),
    .offer(offer[1]), .write_request(write_request[1]), .entry_block(entry_block[1]),
    .entry_parity(entry_parity[1]), .entry_word(entry_word[1]),
    .read_issue(read_issue), .read_bank_index(read_index[2:0]), .next_written(port_written[1]),
    .started(started[1]), .mfs_error(mfs_error[1]), .overflow(overflow[1]),
    .oh_push(), .oh_num(), .oh_c(), .oh_cr(), .oh_ca(), .oh_crc_bad()
  );

  gbx_write_window #(.PORT(2)) u_window2 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clear(restart), .armed(armed), .mfs_blocks(mfs_blocks),
    .eb_data(eb_data[2]), .eb_valid(eb_valid[2]), .eb_ready(eb_ready[2]),
    .offer(offer[2]), .write_request(write_request[2]), .entry_block(entry_block[2]),
    .entry_parity(entry_parity[2]), .entry_word(entry_word[2]),
    .read_issue(read_issue), .read_bank_index(read_index[2:0]), .next_written(port_written[2]),
    .started(started[2]), .mfs_error(mfs_error[2]), .overflow(overflow[2]),
    .oh_push(oh_push[1]), .oh_num(oh_num[1]), .oh_c(oh_c[1]), .oh_cr(oh_cr[1]), .oh_ca(oh_ca[1]),
    .oh_crc_bad(oh_crc_bad[1])
  );

  gbx_write_window #(.PORT(3)) u_window3 (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .clear(restart), .armed(armed), .mfs_blocks(mfs_blocks),
    .eb_data(eb_data[3]), .eb_valid(eb_valid[3]), .eb_ready(eb_ready[3]),
    .offer(offer[3]), .write_request(write_request[3]), .entry_block(entry_block[3]),
    .entry_parity(entry_parity[3]), .entry_word(entry_word[3]),
    .read_issue(read_issue), .read_bank_index(read_index[2:0]), .next_written(port_written[3]),
    .started(started[3]), .mfs_error(mfs_error[3]), .overflow(overflow[3]),
    .oh_push(), .oh_num(), .oh_c(), .oh_cr(), .oh_ca(), .oh_crc_bad()
  );

  // Store
  logic [3:0][67:0] lane_word;
  logic [3:0][7:0]  lane_bank;

  gbx_block_store u_store (
    .clk(clk), .rst_n(rst_n), .offer(offer), .write_request(write_request), .entry_block(entry_block),
    .entry_parity(entry_parity), .entry_word(entry_word), .read_issue(read_issue),
    .read_index(read_index), .lane_word(lane_word), .lane_bank(lane_bank)
  );

  // Overhead rebuild, queues fed by windows 0 and 2
  logic [1:0]              oh_ready;
  logic [1:0][BLOCK_W-1:0] oh_block;
  logic [2:0]              oh_pos;
  logic [4:0]              oh_frame;
  logic                    oh_take;

  gbx_oh_rebuild u_rebuild0 (
    .clk(clk), .rst_n(rst_n), .restart(restart),
    .oh_push(oh_push[0]), .oh_num(oh_num[0]), .oh_c(oh_c[0]), .oh_cr(oh_cr[0]), .oh_ca(oh_ca[0]),
    .oh_crc_bad(oh_crc_bad[0]), .oh_pos(oh_pos), .oh_frame(oh_frame), .oh_ready(oh_ready[0]),
    .oh_block(oh_block[0]), .oh_take(oh_take), .queue_overflow(queue_overflow[0]), .group_id(group_id),
    .instance_id(instance_id[0]), .phy_map(phy_map), .cal_a(cal_a[0]), .cal_b(cal_b[0])
  );

  gbx_oh_rebuild u_rebuild1 (
    .clk(clk), .rst_n(rst_n), .restart(restart),
    .oh_push(oh_push[1]), .oh_num(oh_num[1]), .oh_c(oh_c[1]), .oh_cr(oh_cr[1]), .oh_ca(oh_ca[1]),
    .oh_crc_bad(oh_crc_bad[1]), .oh_pos(oh_pos), .oh_frame(oh_frame), .oh_ready(oh_ready[1]),
    .oh_block(oh_block[1]), .oh_take(oh_take), .queue_overflow(queue_overflow[1]), .group_id(group_id),
    .instance_id(instance_id[1]), .phy_map(phy_map), .cal_a(cal_a[1]), .cal_b(cal_b[1])
  );

  // Reader and outputs
  gbx_reader u_reader (
    .clk(clk), .rst_n(rst_n), .restart(restart), .aligned(aligned), .repeat_rows(repeat_rows),
    .pin_parity(pin_parity), .port_written(port_written), .read_issue(read_issue), .read_index(read_index),
    .lane_word(lane_word), .lane_bank(lane_bank), .parity_error(parity_error),
    .oh_ready(oh_ready), .oh_block(oh_block), .oh_pos(oh_pos), .oh_frame(oh_frame), .oh_take(oh_take),
    .out0_data(out0_data), .out0_valid(out0_valid), .out0_frame_start(out0_frame_start),
    .out1_data(out1_data), .out1_valid(out1_valid), .out1_frame_start(out1_frame_start)
  );

endmodule
