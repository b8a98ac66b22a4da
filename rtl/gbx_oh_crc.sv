// CRC-16 check over OH blocks 1 to 3 of each frame
module gbx_oh_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        oh_present,
  input  logic [2:0]  oh_index,
  input  logic [63:0] oh_payload,
  output logic        check_done,
  output logic        crc_bad
);

  import gbx_pkg::*;

  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_after_64;
  logic [15:0] crc_after_48;

  // Blocks 1 and 2 give all 64 payload bits, block 3 the 48 below its CRC
  assign crc_start = (oh_index == 3'd0) ? 16'hFFFF : crc;
  assign crc_after_64 = crc16_update(crc_start, oh_payload, 64);
  assign crc_after_48 = crc16_update(crc, {16'd0, oh_payload[47:0]}, 48);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
      check_done <= 1'b0;
      crc_bad <= 1'b0;
    end else begin
      check_done <= oh_present && oh_index == 3'd2;

      if (oh_present && oh_index <= 3'd1) begin
        crc <= crc_after_64;
      end

      if (oh_present && oh_index == 3'd2) begin
        crc_bad <= crc_after_48 != oh_payload[63:48];
      end
    end
  end

endmodule
