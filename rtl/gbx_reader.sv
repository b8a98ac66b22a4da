// The reader issues ring indices to the store in lockstep and builds the two output streams.
// An index goes out once all four ports have written it, one cycle ahead of a pin cycle of its
// parity, and after every R rows an overhead word goes out instead. Each issue carries a tag
// down the pipe (address, macro, crossbar, parity check, output mux). The overhead block is
// taken from the rebuild only in the output mux stage, so no copy of it rides along the pipe.
module gbx_reader (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          restart,
  input  logic                          aligned,
  input  logic [9:0]                    repeat_rows,
  input  logic                          pin_parity,

  input  logic [3:0]                    port_written,
  output logic                          read_issue,
  output logic [8:0]                    read_index,

  input  logic [3:0][67:0]              lane_word,
  input  logic [3:0][7:0]               lane_bank,
  output logic [7:0]                    parity_error,

  input  logic [1:0]                    oh_ready,
  input  logic [1:0][gbx_pkg::BLOCK_W-1:0] oh_block,
  output logic [2:0]                    oh_pos,
  output logic [4:0]                    oh_frame,
  output logic                          oh_take,

  output logic [131:0]                  out0_data,
  output logic                          out0_valid,
  output logic                          out0_frame_start,
  output logic [131:0]                  out1_data,
  output logic                          out1_valid,
  output logic                          out1_frame_start
);

  import gbx_pkg::*;

  logic                   oh_due;
  logic                   issue_oh;
  logic [3:0]             slot;
  logic [9:0]             row;
  logic                   last_row;
  logic [3:0]             data_tag;
  logic [3:0]             oh_tag;
  logic [3:0][BLOCK_W-1:0] checked_block;
  logic [3:0]             checked_error;
  logic [3:0]             lane_error;
  logic [3:0][BLOCK_W-1:0] lane_block;
  logic [3:0][BLOCK_W-1:0] out_block;

  // Issue
  // The index reaches the pins next cycle, so its parity must differ from the current pin cycle's
  assign read_issue = aligned && !restart && !oh_due && &port_written && read_index[0] != pin_parity;
  // An overhead word also waits for the index behind it, so the stream leaves no gap after it
  assign issue_oh = aligned && !restart && oh_due && &oh_ready && &port_written;

  // Position in the overhead period
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_index <= '0;
      slot <= '0;
      row <= '0;
      last_row <= repeat_rows == 10'd1;
      oh_due <= 1'b1;
    end else if (issue_oh) begin
      oh_due <= 1'b0;
    end else if (read_issue) begin
      read_index <= read_index == 9'(RING - 1) ? 9'd0 : read_index + 9'd1;
      slot <= slot == 4'd9 ? 4'd0 : slot + 4'd1;
      if (slot == 4'd9) begin
        row <= last_row ? 10'd0 : row + 10'd1;
        last_row <= last_row ? repeat_rows == 10'd1 : row + 10'd2 == repeat_rows;
        oh_due <= last_row;
      end
    end
  end

  // Stage tags, bit 0 at the address registers
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      data_tag <= '0;
      oh_tag <= '0;
    end else begin
      data_tag <= {data_tag[2:0], read_issue};
      oh_tag <= {oh_tag[2:0], issue_oh};
    end
  end

  // Parity check
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_error[p] = ^lane_word[p][33:0] || ^lane_word[p][67:34];
      lane_block[p] = {lane_word[p][66:34], lane_word[p][32:0]};
    end
  end

  always_ff @(posedge clk) begin
    checked_block <= lane_block;
    checked_error <= lane_error & {4{data_tag[2]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic hit;
        hit = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          hit = hit | (lane_error[p] & lane_bank[p][b]);
        end
        parity_error[b] <= hit && data_tag[2];
      end
    end
  end

  // Output mux
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      out_block[p] = checked_error[p] ? ERROR_BLOCK : checked_block[p];
    end
  end

  assign oh_take = oh_tag[3] && !restart;

  always_ff @(posedge clk) begin
    if (oh_tag[3]) begin
      out0_data <= {PAD_BLOCK, oh_block[0]};
      out1_data <= {PAD_BLOCK, oh_block[1]};
    end else begin
      out0_data <= {out_block[1], out_block[0]};
      out1_data <= {out_block[3], out_block[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
      out0_frame_start <= 1'b0;
      out1_frame_start <= 1'b0;
    end else begin
      out0_valid <= data_tag[3] || oh_tag[3];
      out1_valid <= data_tag[3] || oh_tag[3];
      out0_frame_start <= oh_tag[3] && oh_pos == 3'd0;
      out1_frame_start <= oh_tag[3] && oh_pos == 3'd0;
    end
  end

  // Overhead block and frame count
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oh_pos <= '0;
      oh_frame <= '0;
    end else if (oh_take) begin
      oh_pos <= oh_pos + 3'd1;
      if (oh_pos == 3'd7) begin
        oh_frame <= oh_frame + 5'd1;
      end
    end
  end

  // Checks
  // The synchronous reset is unknown for its first two edges after power-up, so the
  // assertions start only once it has been seen low
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Both outputs carry the same word sequence
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) out0_valid == out1_valid);

  // Index parity at the pins
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $past(read_issue) |-> $past(read_index[0]) == pin_parity);

endmodule
