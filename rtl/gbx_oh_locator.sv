// Overhead locator
//
// We hunt for OH block 1 and confirm it one frame (8 x (10R + 1) blocks) later. From then on a
// cursor of OH index, calendar cycle, slot and frame follows every block, and it steps twice
// per cycle because a word holds two blocks. Multiframe lock comes from two OMF falls 32 frames
// apart, and only the data blocks behind it are marked for the elastic buffer.
module gbx_oh_locator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic [9:0]      repeat_count,
  input  logic [131:0]    word_data,
  input  logic            word_valid,
  output logic [131:0]    block_data,
  output logic [1:0]      block_enter,
  output logic [1:0][3:0] block_slot,
  output logic [1:0]      block_mfs,
  output logic            oh_removed,
  output logic [2:0]      oh_removed_index,
  output logic            oh_present,
  output logic [2:0]      oh_index,
  output logic            oh_found,
  output logic [4:0]      oh_frame,
  output logic            oh_multiframe,
  output logic [65:0]     oh_block,
  output logic            frame_locked,
  output logic            multiframe_locked,
  output logic            miss_event,
  output logic            loss_event,
  output logic            omf_error_event
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] LOCKED = 2'd2;

  // Locator state
  logic [1:0] mode_q;
  logic       at_oh_q;
  logic [2:0] index_q;
  logic [9:0] cycle_q;
  logic [3:0] slot_q;
  logic [4:0] frame_q;
  logic [2:0] miss_q;
  logic       multiframe_q;
  logic       omf_last_q;
  logic       omf_known_q;
  logic       start_seen_q;
  logic       omf_wrong_q;

  // State between the two blocks and after the word
  logic [1:0] mode_half;
  logic       at_oh_half;
  logic [2:0] index_half;
  logic [9:0] cycle_half;
  logic [3:0] slot_half;
  logic [4:0] frame_half;
  logic [2:0] miss_half;
  logic       multiframe_half;
  logic       omf_last_half;
  logic       omf_known_half;
  logic       start_seen_half;
  logic       omf_wrong_half;

  logic [1:0] mode_next;
  logic       at_oh_next;
  logic [2:0] index_next;
  logic [9:0] cycle_next;
  logic [3:0] slot_next;
  logic [4:0] frame_next;
  logic [2:0] miss_next;
  logic       multiframe_next;
  logic       omf_last_next;
  logic       omf_known_next;
  logic       start_seen_next;
  logic       omf_wrong_next;

  // Per block results
  logic [1:0] found;
  logic [1:0] is_oh;
  logic [1:0] frame_start;
  logic [1:0] enter;
  logic [1:0] follows_oh;
  logic [1:0] mfs;
  logic [1:0] miss_hit;
  logic [1:0] loss_hit;
  logic [1:0] omf_hit;

  // Block 0
  gbx_oh_step u_step0 (
    .block         (word_data[65:0]),
    .repeat_count  (repeat_count),
    .mode_in       (mode_q),
    .at_oh_in      (at_oh_q),
    .index_in      (index_q),
    .cycle_in      (cycle_q),
    .slot_in       (slot_q),
    .frame_in      (frame_q),
    .miss_in       (miss_q),
    .multiframe_in (multiframe_q),
    .omf_last_in   (omf_last_q),
    .omf_known_in  (omf_known_q),
    .start_seen_in (start_seen_q),
    .omf_wrong_in  (omf_wrong_q),
    .mode_out      (mode_half),
    .at_oh_out     (at_oh_half),
    .index_out     (index_half),
    .cycle_out     (cycle_half),
    .slot_out      (slot_half),
    .frame_out     (frame_half),
    .miss_out      (miss_half),
    .multiframe_out(multiframe_half),
    .omf_last_out  (omf_last_half),
    .omf_known_out (omf_known_half),
    .start_seen_out(start_seen_half),
    .omf_wrong_out (omf_wrong_half),
    .found         (found[0]),
    .is_oh         (is_oh[0]),
    .frame_start   (frame_start[0]),
    .enter         (enter[0]),
    .follows_oh    (follows_oh[0]),
    .mfs           (mfs[0]),
    .miss_hit      (miss_hit[0]),
    .loss_hit      (loss_hit[0]),
    .omf_hit       (omf_hit[0])
  );

  // Block 1, from the state block 0 leaves
  gbx_oh_step u_step1 (
    .block         (word_data[131:66]),
    .repeat_count  (repeat_count),
    .mode_in       (mode_half),
    .at_oh_in      (at_oh_half),
    .index_in      (index_half),
    .cycle_in      (cycle_half),
    .slot_in       (slot_half),
    .frame_in      (frame_half),
    .miss_in       (miss_half),
    .multiframe_in (multiframe_half),
    .omf_last_in   (omf_last_half),
    .omf_known_in  (omf_known_half),
    .start_seen_in (start_seen_half),
    .omf_wrong_in  (omf_wrong_half),
    .mode_out      (mode_next),
    .at_oh_out     (at_oh_next),
    .index_out     (index_next),
    .cycle_out     (cycle_next),
    .slot_out      (slot_next),
    .frame_out     (frame_next),
    .miss_out      (miss_next),
    .multiframe_out(multiframe_next),
    .omf_last_out  (omf_last_next),
    .omf_known_out (omf_known_next),
    .start_seen_out(start_seen_next),
    .omf_wrong_out (omf_wrong_next),
    .found         (found[1]),
    .is_oh         (is_oh[1]),
    .frame_start   (frame_start[1]),
    .enter         (enter[1]),
    .follows_oh    (follows_oh[1]),
    .mfs           (mfs[1]),
    .miss_hit      (miss_hit[1]),
    .loss_hit      (loss_hit[1]),
    .omf_hit       (omf_hit[1])
  );

  // State update, held in search while the port is disabled
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      mode_q <= SEARCH;
      at_oh_q <= 1'b0;
      index_q <= 3'd0;
      cycle_q <= 10'd1;
      slot_q <= 4'd0;
      frame_q <= 5'd0;
      miss_q <= 3'd0;
      multiframe_q <= 1'b0;
      omf_last_q <= 1'b0;
      omf_known_q <= 1'b0;
      start_seen_q <= 1'b0;
      omf_wrong_q <= 1'b0;
    end else if (word_valid) begin
      mode_q <= mode_next;
      at_oh_q <= at_oh_next;
      index_q <= index_next;
      cycle_q <= cycle_next;
      slot_q <= slot_next;
      frame_q <= frame_next;
      miss_q <= miss_next;
      multiframe_q <= multiframe_next;
      omf_last_q <= omf_last_next;
      omf_known_q <= omf_known_next;
      start_seen_q <= start_seen_next;
      omf_wrong_q <= omf_wrong_next;
    end
  end

  assign frame_locked = mode_q == LOCKED;
  assign multiframe_locked = multiframe_q;

  // Word results, at most one OH block per word
  logic       live;
  logic       second;
  logic       removed;
  logic [2:0] removed_index;
  logic       oh_second;

  assign live = word_valid && enable;
  assign second = is_oh[1];
  assign removed = enter[0] ? follows_oh[0] : enter[1] && follows_oh[1];
  assign removed_index = (enter[0] ? index_q : index_half) - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_enter <= 2'b00;
      block_mfs <= 2'b00;
      oh_removed <= 1'b0;
      oh_removed_index <= 3'd0;
      oh_present <= 1'b0;
      oh_second <= 1'b0;
      oh_index <= 3'd0;
      oh_found <= 1'b0;
      oh_frame <= 5'd0;
      oh_multiframe <= 1'b0;
      miss_event <= 1'b0;
      loss_event <= 1'b0;
      omf_error_event <= 1'b0;
    end else begin
      block_enter <= live ? enter : 2'b00;
      block_mfs <= live ? mfs : 2'b00;
      oh_removed <= live && removed;
      oh_removed_index <= (live && removed) ? removed_index : 3'd0;
      oh_present <= live && (is_oh != 2'b00);
      oh_second <= second;
      oh_index <= second ? index_half : index_q;
      oh_found <= second ? frame_start[1] && found[1] : frame_start[0] && found[0];
      oh_frame <= second ? frame_next : frame_half;
      oh_multiframe <= second ? multiframe_next : multiframe_half;
      miss_event <= live && (miss_hit != 2'b00);
      loss_event <= live && (loss_hit != 2'b00);
      omf_error_event <= live && (omf_hit != 2'b00);
    end
  end

  // Data and slots are qualified by block_enter
  always_ff @(posedge clk) begin
    block_data <= word_data;
    block_slot <= {slot_half, slot_q};
  end

  assign oh_block = oh_second ? block_data[131:66] : block_data[65:0];

endmodule
