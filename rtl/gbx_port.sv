// Port partition
//
// The rx side takes two blocks per rx_clk cycle, finds the overhead, checks and extracts it and
// writes the data blocks of a locked port, with slot and overhead flags, into the elastic buffer.
// The core side reads the buffer into eb_data, registers every core_clk port and answers the
// status handshake through synchronizers. The buffer's two sides have their own holds, which
// either reset asserts at once and each clock releases on its own.
module gbx_port #(
  parameter int EB_DEPTH = 14
) (
  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic [131:0]             pcs_data,
  input  logic                     pcs_valid,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic [gbx_pkg::EB_W-1:0] eb_data,
  output logic                     eb_valid,
  input  logic                     eb_ready,
  output logic                     port_locked,
  input  logic                     stat_req,
  input  logic [5:0]               stat_addr,
  output logic                     stat_ack,
  output logic [31:0]              stat_rdata,
  input  logic                     port_enable,
  input  logic [9:0]               oh_repeat,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  import gbx_pkg::*;

  // Domain resets
  logic rx_reset_n;
  logic rx_rst_pipe_n;
  logic core_reset_n;
  logic core_rst_pipe_n;

  reset_sync u_rx_reset_sync (.clk(rx_clk), .rst_n_in(rx_rst_n), .test_mode(test_mode), .rst_n_out(rx_reset_n));
  reset_pipe u_rx_reset_pipe (.clk(rx_clk), .rst_n_in(rx_reset_n), .rst_n_out(rx_rst_pipe_n));
  reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst_n_out(core_reset_n));
  reset_pipe u_core_reset_pipe (.clk(core_clk), .rst_n_in(core_reset_n), .rst_n_out(core_rst_pipe_n));

  // Buffer holds; either reset port asserts both at once, even with the other clock stopped
  logic buffer_reset_n;
  logic write_hold_n;
  logic read_hold_n;

  assign buffer_reset_n = rx_rst_n & core_rst_n;

  reset_sync u_eb_write_reset_sync (.clk(rx_clk), .rst_n_in(buffer_reset_n), .test_mode(test_mode), .rst_n_out(write_hold_n));
  reset_sync u_eb_read_reset_sync (.clk(core_clk), .rst_n_in(buffer_reset_n), .test_mode(test_mode), .rst_n_out(read_hold_n));

  // Core side input registers
  logic       port_enable_q;
  logic [9:0] oh_repeat_q;
  logic       stat_req_q;
  logic [5:0] stat_addr_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_pipe_n) begin
      port_enable_q <= 1'b0;
      stat_req_q <= 1'b0;
    end else begin
      port_enable_q <= port_enable;
      stat_req_q <= stat_req;
    end
  end

  always_ff @(posedge core_clk) begin
    oh_repeat_q <= oh_repeat;
    stat_addr_q <= stat_addr;
  end

  // Control into rx_clk
  logic       enabled;
  logic       request;
  logic [9:0] repeat_count;

  synchronizer u_enable_sync (.clk(rx_clk), .rst_n(rx_rst_pipe_n), .d(port_enable_q), .q(enabled));
  synchronizer u_request_sync (.clk(rx_clk), .rst_n(rx_rst_pipe_n), .d(stat_req_q), .q(request));

  // R is taken only while the port is disabled
  always_ff @(posedge rx_clk) begin
    if (!enabled) begin
      repeat_count <= oh_repeat_q;
    end
  end

  // Input register
  logic [131:0] word_data;
  logic         word_valid;

  gbx_port_input u_input (
    .clk       (rx_clk),
    .rst_n     (rx_rst_pipe_n),
    .pcs_data  (pcs_data),
    .pcs_valid (pcs_valid),
    .word_data (word_data),
    .word_valid(word_valid)
  );

  // Overhead locator
  logic [131:0]    block_data;
  logic [1:0]      block_enter;
  logic [1:0][3:0] block_slot;
  logic [1:0]      block_mfs;
  logic            oh_removed;
  logic [2:0]      oh_removed_index;
  logic            oh_present;
  logic [2:0]      oh_index;
  logic            oh_found;
  logic [4:0]      oh_frame;
  logic            oh_multiframe;
  logic [65:0]     oh_block;
  logic            frame_locked;
  logic            multiframe_locked;
  logic            miss_event;
  logic            loss_event;
  logic            omf_error_event;

  gbx_oh_locator u_locator (
    .clk              (rx_clk),
    .rst_n            (rx_rst_pipe_n),
    .enable           (enabled),
    .repeat_count     (repeat_count),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .block_data       (block_data),
    .block_enter      (block_enter),
    .block_slot       (block_slot),
    .block_mfs        (block_mfs),
    .oh_removed       (oh_removed),
    .oh_removed_index (oh_removed_index),
    .oh_present       (oh_present),
    .oh_index         (oh_index),
    .oh_found         (oh_found),
    .oh_frame         (oh_frame),
    .oh_multiframe    (oh_multiframe),
    .oh_block         (oh_block),
    .frame_locked     (frame_locked),
    .multiframe_locked(multiframe_locked),
    .miss_event       (miss_event),
    .loss_event       (loss_event),
    .omf_error_event  (omf_error_event)
  );

  // CRC check and extraction
  logic check_done;
  logic crc_bad;

  gbx_oh_crc u_crc (
    .clk       (rx_clk),
    .rst_n     (rx_rst_pipe_n),
    .oh_present(oh_present),
    .oh_index  (oh_index),
    .oh_payload(oh_block[65:2]),
    .check_done(check_done),
    .crc_bad   (crc_bad)
  );

  logic             frame_c;
  logic             frame_cr;
  logic             frame_ca;
  logic             calendar_select;
  logic             switch_request;
  logic             switch_acknowledge;
  logic             remote_fault;
  logic [19:0]      group_number;
  logic [7:0]       instance_number;
  logic [255:0]     phy_map;
  logic [9:0][15:0] calendar_a;
  logic [9:0][15:0] calendar_b;

  gbx_oh_extract u_extract (
    .clk               (rx_clk),
    .rst_n             (rx_rst_pipe_n),
    .oh_present        (oh_present),
    .oh_index          (oh_index),
    .oh_found          (oh_found),
    .oh_frame          (oh_frame),
    .oh_multiframe     (oh_multiframe),
    .oh_block          (oh_block),
    .check_done        (check_done),
    .crc_bad           (crc_bad),
    .frame_c           (frame_c),
    .frame_cr          (frame_cr),
    .frame_ca          (frame_ca),
    .calendar_select   (calendar_select),
    .switch_request    (switch_request),
    .switch_acknowledge(switch_acknowledge),
    .remote_fault      (remote_fault),
    .group_number      (group_number),
    .instance_number   (instance_number),
    .phy_map           (phy_map),
    .calendar_a        (calendar_a),
    .calendar_b        (calendar_b)
  );

  // Buffer word
  logic            write_valid;
  logic [EB_W-1:0] write_data;

  gbx_eb_word u_eb_word (
    .clk             (rx_clk),
    .rst_n           (rx_rst_pipe_n),
    .block_data      (block_data),
    .block_enter     (block_enter),
    .block_slot      (block_slot),
    .block_mfs       (block_mfs),
    .oh_removed      (oh_removed),
    .oh_removed_index(oh_removed_index),
    .frame_c         (frame_c),
    .frame_cr        (frame_cr),
    .frame_ca        (frame_ca),
    .crc_bad         (crc_bad),
    .write_valid     (write_valid),
    .write_data      (write_data)
  );

  // Elastic buffer
  logic write_done;
  logic write_overflow;
  logic read_ready;

  gbx_elastic_buffer #(.EB_DEPTH(EB_DEPTH)) u_eb (
    .write_clk     (rx_clk),
    .write_hold_n  (write_hold_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_done    (write_done),
    .write_overflow(write_overflow),
    .read_clk      (core_clk),
    .read_hold_n   (read_hold_n),
    .eb_data       (eb_data),
    .eb_valid      (eb_valid),
    .eb_ready      (eb_ready),
    .read_ready    (read_ready),
    .scan_en       (scan_en)
  );

  // Counters
  logic [15:0] crc_errors;
  logic [15:0] lock_losses;
  logic [15:0] oh_misses;
  logic [15:0] omf_errors;
  logic [15:0] overflows;
  logic [31:0] blocks_written;

  gbx_port_counters u_counters (
    .clk           (rx_clk),
    .rst_n         (rx_rst_pipe_n),
    .crc_error     (check_done && crc_bad),
    .lock_loss     (loss_event),
    .oh_miss       (miss_event),
    .omf_error     (omf_error_event),
    .overflow      (write_overflow),
    .written_blocks(write_done ? write_data[EB_VALID +: 2] : 2'b00),
    .crc_errors    (crc_errors),
    .lock_losses   (lock_losses),
    .oh_misses     (oh_misses),
    .omf_errors    (omf_errors),
    .overflows     (overflows),
    .blocks_written(blocks_written)
  );

  // Status, rx side
  logic        answer;
  logic [31:0] answer_data;

  gbx_status_responder u_status (
    .clk               (rx_clk),
    .rst_n             (rx_rst_pipe_n),
    .request           (request),
    .address           (stat_addr_q),
    .answer            (answer),
    .read_data         (answer_data),
    .frame_locked      (frame_locked),
    .multiframe_locked (multiframe_locked),
    .enabled           (enabled),
    .calendar_select   (calendar_select),
    .switch_request    (switch_request),
    .switch_acknowledge(switch_acknowledge),
    .remote_fault      (remote_fault),
    .crc_errors        (crc_errors),
    .lock_losses       (lock_losses),
    .oh_misses         (oh_misses),
    .omf_errors        (omf_errors),
    .group_number      (group_number),
    .instance_number   (instance_number),
    .overflows         (overflows),
    .phy_map           (phy_map),
    .calendar_a        (calendar_a),
    .calendar_b        (calendar_b),
    .blocks_written    (blocks_written)
  );

  // Status and lock onto core_clk. The rx flops may hold anything while rx_clk is stopped, so
  // both are masked until the buffer's read side has seen the rx side come out of its hold.
  logic answer_seen;
  logic locked_seen;

  synchronizer u_answer_sync (.clk(core_clk), .rst_n(core_rst_pipe_n), .d(answer), .q(answer_seen));
  synchronizer u_locked_sync (.clk(core_clk), .rst_n(core_rst_pipe_n), .d(multiframe_locked), .q(locked_seen));

  always_ff @(posedge core_clk) begin
    if (!core_rst_pipe_n) begin
      stat_ack <= 1'b0;
      port_locked <= 1'b0;
    end else begin
      stat_ack <= answer_seen && read_ready;
      port_locked <= locked_seen && read_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer_seen && read_ready && !stat_ack) begin
      stat_rdata <= answer_data;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule
