package gbx_pkg;

  // Block and word sizes
  localparam int BLOCK_W = 66;
  localparam int WORD_W = 2 * BLOCK_W;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 48;
  localparam int SLOTS = 10;
  localparam int RING = ROWS * SLOTS;
  localparam int INDEX_W = 9;
  localparam int WORDS_PER_PORT = 64;

  // Sync headers and block types
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;
  localparam logic [7:0] TYPE_OH = 8'h4B;
  localparam logic [7:0] TYPE_ERROR = 8'h1E;
  localparam logic [3:0] OCODE_OH = 4'h5;
  localparam logic [3:0] OCODE_PAD = 4'hA;

  localparam logic [BLOCK_W-1:0] ERROR_BLOCK = {{8{7'h1E}}, TYPE_ERROR, SYNC_CTRL};
  localparam logic [BLOCK_W-1:0] PAD_BLOCK = {28'd0, OCODE_PAD, 24'd0, TYPE_OH, SYNC_CTRL};

  // Elastic buffer word, as seen on eb_data
  localparam int EB_BLK0 = 0;
  localparam int EB_BLK1 = 66;
  localparam int EB_VALID = 132;
  localparam int EB_SLOT0 = 134;
  localparam int EB_SLOT1 = 138;
  localparam int EB_MFS = 142;
  localparam int EB_OH_VALID = 144;
  localparam int EB_OH_NUM = 145;
  localparam int EB_OH_C = 148;
  localparam int EB_OH_CR = 149;
  localparam int EB_OH_CA = 150;
  localparam int EB_OH_CRC_BAD = 151;
  localparam int EB_W = 152;

  // CRC-16 over the overhead, x^16 + x^12 + x^5 + 1, bits taken LSB first
  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic [63:0] data, input int nbits);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (bit_index < nbits) begin
        feedback = next[15] ^ data[bit_index];
        next = {next[14:0], 1'b0};
        if (feedback) begin
          next = next ^ 16'h1021;
        end
      end
    end
    return next;
  endfunction

endpackage
