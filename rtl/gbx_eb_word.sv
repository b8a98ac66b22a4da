// Elastic buffer word, one stage behind the locator so that the OH fields have settled
module gbx_eb_word (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [131:0]             block_data,
  input  logic [1:0]               block_enter,
  input  logic [1:0][3:0]          block_slot,
  input  logic [1:0]               block_mfs,
  input  logic                     oh_removed,
  input  logic [2:0]               oh_removed_index,
  input  logic                     frame_c,
  input  logic                     frame_cr,
  input  logic                     frame_ca,
  input  logic                     crc_bad,
  output logic                     write_valid,
  output logic [gbx_pkg::EB_W-1:0] write_data
);

  import gbx_pkg::*;

  logic [131:0]    data_q;
  logic [1:0]      enter_q;
  logic [1:0][3:0] slot_q;
  logic [1:0]      mfs_q;
  logic            removed_q;
  logic [2:0]      removed_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_q <= 2'b00;
      mfs_q <= 2'b00;
      removed_q <= 1'b0;
      removed_index_q <= 3'd0;
    end else begin
      enter_q <= block_enter;
      mfs_q <= block_mfs;
      removed_q <= oh_removed;
      removed_index_q <= oh_removed_index;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= block_data;
    slot_q <= block_slot;
  end

  assign write_valid = enter_q != 2'b00;

  assign write_data[EB_BLK0 +: 66] = data_q[65:0];
  assign write_data[EB_BLK1 +: 66] = data_q[131:66];
  assign write_data[EB_VALID +: 2] = enter_q;
  assign write_data[EB_SLOT0 +: 4] = slot_q[0];
  assign write_data[EB_SLOT1 +: 4] = slot_q[1];
  assign write_data[EB_MFS +: 2] = mfs_q;
  assign write_data[EB_OH_VALID] = removed_q;
  assign write_data[EB_OH_NUM +: 3] = removed_index_q;
  assign write_data[EB_OH_C] = frame_c;
  assign write_data[EB_OH_CR] = frame_cr;
  assign write_data[EB_OH_CA] = frame_ca;
  assign write_data[EB_OH_CRC_BAD] = removed_q && removed_index_q == 3'd2 && crc_bad;

endmodule
