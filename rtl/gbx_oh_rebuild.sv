// Rebuilds the 100G overhead of one output from the frames that its even port received.
// We queue the C, CR, CA and CRC result of each received frame and hold the reader at an
// overhead position until the field it needs has been queued. The next block is built two
// register stages ahead from our own position, and block 3 carries the CRC of blocks 1 and 2
// as they were sent.
module gbx_oh_rebuild (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic                  oh_push,
  input  logic [2:0]            oh_num,
  input  logic                  oh_c,
  input  logic                  oh_cr,
  input  logic                  oh_ca,
  input  logic                  oh_crc_bad,
  input  logic [2:0]            oh_pos,
  input  logic [4:0]            oh_frame,
  output logic                  oh_ready,
  output logic [65:0]           oh_block,
  input  logic                  oh_take,
  output logic                  queue_overflow,
  input  logic [19:0]           group_id,
  input  logic [7:0]            instance_id,
  input  logic [255:0]          phy_map,
  input  logic [19:0][15:0]     cal_a,
  input  logic [19:0][15:0]     cal_b
);

  import gbx_pkg::*;

  localparam int DEPTH = 8;

  logic clear;

  assign clear = !rst_n || restart;

  // Frame queue
  logic [DEPTH-1:0] queue_c;
  logic [DEPTH-1:0] queue_cr;
  logic [DEPTH-1:0] queue_ca;
  logic [DEPTH-1:0] queue_bad;
  logic [DEPTH-1:0] has_c;
  logic [DEPTH-1:0] has_crca;
  logic [DEPTH-1:0] has_bad;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [2:0]       fill_ptr;

  // Frame n = 0 opens the entry at write_ptr, and n = 1 and 2 fill the last one opened
  assign fill_ptr = write_ptr - 3'd1;

  logic [2:0] position;
  logic [4:0] frame;

  always_ff @(posedge clk) begin
    if (clear) begin
      has_c <= '0;
      has_crca <= '0;
      has_bad <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (oh_take && position == 3'd2) begin
        has_c[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 3'd1;
      end

      if (oh_push) begin
        case (oh_num)
          3'd0: begin
            queue_c[write_ptr] <= oh_c;
            has_c[write_ptr] <= 1'b1;
            has_crca[write_ptr] <= 1'b0;
            has_bad[write_ptr] <= 1'b0;
            write_ptr <= write_ptr + 3'd1;
          end
          3'd1: begin
            queue_cr[fill_ptr] <= oh_cr;
            queue_ca[fill_ptr] <= oh_ca;
            has_crca[fill_ptr] <= 1'b1;
          end
          3'd2: begin
            queue_bad[fill_ptr] <= oh_crc_bad;
            has_bad[fill_ptr] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // A new frame with all eight entries still queued means the reader runs with another R than
  // the port, which software may cause by writing OH_REPEAT while ports are enabled. We report
  // it so that the aligner drops the alignment, which also clears the queue.
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= oh_push && oh_num == 3'd0 && has_c[write_ptr];
    end
  end

  // Position of the next block
  always_ff @(posedge clk) begin
    if (clear) begin
      position <= '0;
      frame <= '0;
    end else if (oh_take) begin
      position <= position + 3'd1;
      if (position == 3'd7) begin
        frame <= frame + 5'd1;
      end
    end
  end

  // Head entry and frame fields
  logic        head_c;
  logic        head_cr;
  logic        head_ca;
  logic        head_bad;
  logic        head_ok;
  logic [7:0]  map_byte;
  logic [15:0] slot_a;
  logic [15:0] slot_b;

  always_ff @(posedge clk) begin
    head_c <= queue_c[read_ptr];
    head_cr <= queue_cr[read_ptr];
    head_ca <= queue_ca[read_ptr];
    head_bad <= queue_bad[read_ptr];
    case (position)
      3'd0: head_ok <= has_c[read_ptr];
      3'd1: head_ok <= has_crca[read_ptr];
      3'd2: head_ok <= has_bad[read_ptr];
      default: head_ok <= 1'b1;
    endcase

    map_byte <= phy_map[8 * frame +: 8];
    if (frame < 5'd20) begin
      slot_a <= cal_a[frame];
      slot_b <= cal_b[frame];
    end else begin
      slot_a <= '0;
      slot_b <= '0;
    end
  end

  // CRC shares of blocks 1 and 2 as sent
  function automatic logic [15:0] shift_zeros(input logic [15:0] crc, input int nbits);
    logic [15:0] result;
    result = crc;
    for (int done = 0; done < nbits; done += 64) begin
      result = crc16_update(result, 64'd0, (nbits - done > 64) ? 64 : nbits - done);
    end
    return result;
  endfunction

  // Written as one XOR of masked payload bits per CRC bit, because synthesis kept the
  // bit-serial form as a chain of some 25 gates. The masks come from crc16_update itself.
  function automatic logic [15:0][63:0] payload_masks(input int tail);
    logic [15:0][63:0] masks;
    logic [15:0] column;
    for (int j = 0; j < 64; j++) begin
      column = shift_zeros(crc16_update(16'h0000, 64'd1 << j, 64), tail);
      for (int i = 0; i < 16; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][63:0] MASK_ONE = payload_masks(112);
  localparam logic [15:0][63:0] MASK_TWO = payload_masks(48);
  localparam logic [15:0] SEED = shift_zeros(16'hFFFF, 176);

  logic [63:0] payload_one;
  logic [63:0] payload_two;
  logic [15:0] crc_one;
  logic [15:0] crc_two;

  assign payload_one = {28'd0, OCODE_OH, oh_block[33:14], 2'b00, oh_block[11:10], TYPE_OH};
  assign payload_two = {14'd0, oh_block[51:2]};

  // Each block's share is kept on its own and the two are added in the block stage, which
  // the linearity of the CRC allows.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (oh_take && position == 3'd0) begin
        crc_one[i] <= SEED[i] ^ (^(payload_one & MASK_ONE[i]));
      end
      if (oh_take && position == 3'd1) begin
        crc_two[i] <= ^(payload_two & MASK_TWO[i]);
      end
    end
  end

  // Block stage
  logic settle;
  logic ready;
  logic [65:0] block;

  always_ff @(posedge clk) begin
    settle <= clear || oh_take;
    if (clear || oh_take || settle) begin
      ready <= 1'b0;
    end else begin
      ready <= head_ok;
    end

    case (position)
      3'd0: block <= {28'd0, OCODE_OH, group_id, 2'b00, frame[4], head_c, TYPE_OH, SYNC_CTRL};
      3'd1: block <= {14'd0, head_ca, head_cr, slot_b, slot_a, instance_id, map_byte, SYNC_DATA};
      3'd2: block <= {crc_one ^ crc_two ^ {16{head_bad}}, 48'd0, SYNC_DATA};
      default: block <= {64'd0, SYNC_DATA};
    endcase
  end

  assign oh_ready = ready;
  assign oh_block = block;

  // Checks
  // The synchronous reset is unknown for its first two edges after power-up, so the
  // assertions start only once it has been seen low
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) oh_take |-> oh_ready);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    oh_take |-> oh_pos == position && oh_frame == frame);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) queue_overflow && !restart |=> restart);

endmodule
