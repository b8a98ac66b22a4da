// Overhead locator step for one block
module gbx_oh_step (
  input  logic [65:0] block,
  input  logic [9:0]  repeat_count,
  input  logic [1:0]  mode_in,
  input  logic        at_oh_in,
  input  logic [2:0]  index_in,
  input  logic [9:0]  cycle_in,
  input  logic [3:0]  slot_in,
  input  logic [4:0]  frame_in,
  input  logic [2:0]  miss_in,
  input  logic        multiframe_in,
  input  logic        omf_last_in,
  input  logic        omf_known_in,
  input  logic        start_seen_in,
  input  logic        omf_wrong_in,
  output logic [1:0]  mode_out,
  output logic        at_oh_out,
  output logic [2:0]  index_out,
  output logic [9:0]  cycle_out,
  output logic [3:0]  slot_out,
  output logic [4:0]  frame_out,
  output logic [2:0]  miss_out,
  output logic        multiframe_out,
  output logic        omf_last_out,
  output logic        omf_known_out,
  output logic        start_seen_out,
  output logic        omf_wrong_out,
  output logic        found,
  output logic        is_oh,
  output logic        frame_start,
  output logic        enter,
  output logic        follows_oh,
  output logic        mfs,
  output logic        miss_hit,
  output logic        loss_hit,
  output logic        omf_hit
);

  import gbx_pkg::*;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic       omf;
  logic [4:0] next_frame;
  logic       frame_restart;

  assign found = block[1:0] == SYNC_CTRL && block[9:2] == TYPE_OH && block[37:34] == OCODE_OH;
  assign omf = block[11];
  assign next_frame = frame_in + 5'd1;

  // Block classification
  assign is_oh = at_oh_in && (mode_in == LOCKED || (mode_in == CONFIRM && index_in == 3'd0 && found));
  assign frame_start = is_oh && index_in == 3'd0;
  assign enter = multiframe_in && !at_oh_in;
  assign follows_oh = cycle_in == 10'd1 && slot_in == 4'd0;
  assign mfs = enter && follows_oh && index_in == 3'd1 && frame_in == 5'd0;

  // Frame count, restarted at an OMF fall until multiframe lock
  assign frame_restart = found && !multiframe_in && omf_known_in && omf_last_in && !omf;
  assign frame_out = !frame_start ? frame_in : frame_restart ? 5'd0 : next_frame;

  always_comb begin
    mode_out = mode_in;
    miss_out = miss_in;
    multiframe_out = multiframe_in;
    omf_last_out = omf_last_in;
    omf_known_out = omf_known_in;
    start_seen_out = start_seen_in;
    omf_wrong_out = omf_wrong_in;
    miss_hit = 1'b0;
    loss_hit = 1'b0;
    omf_hit = 1'b0;

    // Cursor, cycle counts 1..R
    if (at_oh_in) begin
      at_oh_out = 1'b0;
      index_out = index_in + 3'd1;
      cycle_out = 10'd1;
      slot_out = 4'd0;
    end else if (slot_in != 4'd9) begin
      at_oh_out = 1'b0;
      index_out = index_in;
      cycle_out = cycle_in;
      slot_out = slot_in + 4'd1;
    end else begin
      at_oh_out = cycle_in == repeat_count;
      index_out = index_in;
      cycle_out = cycle_in + 10'd1;
      slot_out = 4'd0;
    end

    // Hunt and confirm
    if (mode_in == SEARCH && found) begin
      mode_out = CONFIRM;
      at_oh_out = 1'b0;
      index_out = 3'd1;
      cycle_out = 10'd1;
      slot_out = 4'd0;
    end

    if (mode_in == CONFIRM && at_oh_in && index_in == 3'd0) begin
      mode_out = found ? LOCKED : SEARCH;
      miss_out = 3'd0;
    end

    // Lock bookkeeping at every OH block 1 position
    if (frame_start) begin
      if (found) begin
        miss_out = 3'd0;
        omf_last_out = omf;
        omf_known_out = 1'b1;

        if (multiframe_in) begin
          omf_hit = omf != next_frame[4];
          omf_wrong_out = omf_hit;
          if (omf_hit && omf_wrong_in) begin
            multiframe_out = 1'b0;
            start_seen_out = 1'b0;
          end
        end else if (frame_restart) begin
          start_seen_out = 1'b1;
          multiframe_out = start_seen_in && frame_in == 5'd31;
          omf_wrong_out = 1'b0;
        end else if (frame_in == 5'd31) begin
          start_seen_out = 1'b0;
        end
      end else begin
        miss_hit = 1'b1;
        miss_out = miss_in + 3'd1;

        // A missing block 1 tells nothing of OMF, so the search for a fall starts again
        if (!multiframe_in) begin
          omf_known_out = 1'b0;
          if (frame_in == 5'd31) begin
            start_seen_out = 1'b0;
          end
        end

        if (miss_in == 3'd4) begin
          loss_hit = 1'b1;
          mode_out = SEARCH;
          miss_out = 3'd0;
          multiframe_out = 1'b0;
          omf_known_out = 1'b0;
          start_seen_out = 1'b0;
        end
      end
    end
  end

endmodule
