// The write window takes one port's elastic buffer words and stages their blocks for the store.
// We number the blocks from the port's multiframe start on and park each one in the entry of
// its bank until that bank is offered. Eight consecutive indices always fall in eight different
// banks, so an entry is free again within eight cycles. Word address and parity are settled at
// staging, which leaves the write itself as the AND of an occupied flag with a registered offer.
module gbx_write_window #(
  parameter int PORT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          clear,
  input  logic                          armed,
  input  logic [21:0]                   mfs_blocks,

  input  logic [gbx_pkg::EB_W-1:0]      eb_data,
  input  logic                          eb_valid,
  output logic                          eb_ready,

  input  logic [7:0]                    offer,
  output logic [7:0]                    write_request,
  output logic [7:0][gbx_pkg::BLOCK_W-1:0] entry_block,
  output logic [7:0][1:0]               entry_parity,
  output logic [7:0][5:0]               entry_word,

  input  logic                          read_issue,
  input  logic [2:0]                    read_bank_index,
  output logic                          next_written,

  output logic                          started,
  output logic                          mfs_error,
  output logic                          overflow,

  output logic                          oh_push,
  output logic [2:0]                    oh_num,
  output logic                          oh_c,
  output logic                          oh_cr,
  output logic                          oh_ca,
  output logic                          oh_crc_bad
);

  import gbx_pkg::*;

  localparam logic [2:0] BANK_OFFSET = 3'(2 * PORT);

  logic              take_last;
  logic              room;
  logic              take;
  logic [1:0]        word_valid;
  logic [1:0]        word_mfs;
  logic              starting;
  logic [1:0]        keep;
  logic [8:0]        next_index;
  logic [8:0]        index_plus1;
  logic [8:0]        index_plus2;
  logic [7:0]        occupied;
  logic [7:0]        first_bank;
  logic [7:0]        second_bank;
  logic [7:0]        load;
  logic [9:0]        ahead;
  logic              issue_last;
  logic [7:0]        free_after;
  logic [1:0]        written_soon;
  logic [1:0]        written_next;
  logic [21:0]       since_mfs;
  logic [21:0]       since_plus1;
  logic [21:0]       since_plus2;
  logic [1:0]        kept_count;
  logic [1:0]        block_count;
  logic              mfs_late;
  logic              mfs_in_place;
  logic              push_pending;
  logic [BLOCK_W-1:0] block0;
  logic [BLOCK_W-1:0] block1;
  logic [1:0]        parity0;
  logic [1:0]        parity1;

  assign block0 = eb_data[EB_BLK0 +: BLOCK_W];
  assign block1 = eb_data[EB_BLK1 +: BLOCK_W];
  assign word_valid = eb_data[EB_VALID +: 2];
  assign word_mfs = eb_data[EB_MFS +: 2] & word_valid;

  // Handshake
  // eb_ready never rises twice in a row, since the partition shows the next word two cycles after a take
  assign eb_ready = eb_valid && !take_last && (!started || room);
  assign take = eb_ready;

  // Blocks to keep
  // Before the start we drop everything, and in the start word we keep the flagged block on
  assign starting = armed && !started && |word_mfs;

  always_comb begin
    if (started) begin
      keep = word_valid;
    end else if (starting) begin
      keep = word_valid & (word_mfs[0] ? 2'b11 : 2'b10);
    end else begin
      keep = 2'b00;
    end
  end

  // Ring position
  assign index_plus1 = next_index == 9'(RING - 1) ? 9'd0 : next_index + 9'd1;
  assign index_plus2 = next_index >= 9'(RING - 2) ? next_index - 9'(RING - 2) : next_index + 9'd2;
  assign first_bank = 8'b1 << (next_index[2:0] + BANK_OFFSET);
  assign second_bank = {first_bank[6:0], first_bank[7]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load[b] = take && ((first_bank[b] && |keep) || (second_bank[b] && &keep));
    end
  end

  // Parity per macro half
  assign parity0 = {^block0[65:33], ^block0[32:0]};
  assign parity1 = {^block1[65:33], ^block1[32:0]};

  // Staging entries
  // Each entry has its own clock gate, since a plain enable would cost a mux on all 76 bits
  for (genvar b = 0; b < 8; b++) begin : gen_entry
    logic               entry_clk;
    logic [BLOCK_W-1:0] block_q;
    logic [1:0]         parity_q;
    logic [5:0]         word_q;

    clock_gate u_gate (
      .clk(clk), .enable(load[b]), .test_enable(test_mode), .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (first_bank[b] && keep[0]) begin
        block_q <= block0;
        parity_q <= parity0;
      end else begin
        block_q <= block1;
        parity_q <= parity1;
      end
      word_q <= first_bank[b] ? next_index[8:3] : index_plus1[8:3];
    end

    assign entry_block[b] = block_q;
    assign entry_parity[b] = parity_q;
    assign entry_word[b] = word_q;
  end

  assign write_request = occupied & offer;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~write_request) | load;
    end
  end

  // Room for a pair
  // Worked out for the next cycle; the bank mask only moves on a take, and the cycle after a take can't take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= 1'b0;
      room <= 1'b0;
    end else begin
      take_last <= take;
      room <= !(|(occupied & ~write_request & (first_bank | second_bank)));
    end
  end

  // Counters
  // eb words arrive late in the cycle, so every sum below is formed from flops alone and the
  // word only picks one of them
  assign block_count = take ? 2'(keep[0]) + 2'(keep[1]) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_index <= '0;
      started <= 1'b0;
    end else if (take) begin
      case (block_count)
        2'd2: next_index <= index_plus2;
        2'd1: next_index <= index_plus1;
        default: next_index <= next_index;
      endcase
      started <= started || starting;
    end
  end

  // Blocks staged ahead of the reader
  // The reader's issue comes late in the cycle, so we take it off the count one cycle later
  // and allow for that in the two checks that read the count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_last <= 1'b0;
      ahead <= '0;
    end else begin
      issue_last <= read_issue;
      case ({block_count, issue_last})
        3'b001: ahead <= ahead - 10'd1;
        3'b010: ahead <= ahead + 10'd1;
        3'b100: ahead <= ahead + 10'd2;
        3'b101: ahead <= ahead + 10'd1;
        default: ahead <= ahead;
      endcase
    end
  end

  assign overflow = issue_last ? ahead > 10'(RING + 1) : ahead > 10'(RING);

  // Reader's next index written
  // Settled a cycle early for the reader's index and the one after, and the issue picks one.
  // A load into the index's entry can only follow its write, so loads are left out of the mask.
  assign free_after = ~(occupied & ~write_request);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [9:0] far_limit;
      logic [9:0] near_limit;
      far_limit = 10'd9 + 10'(k) + 10'(issue_last);
      near_limit = 10'd1 + 10'(k) + 10'(issue_last);
      written_soon[k] = ahead >= far_limit || (ahead >= near_limit && free_after[read_bank_index + 3'(k) + BANK_OFFSET]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written_next <= '0;
    end else begin
      written_next <= written_soon;
    end
  end

  assign next_written = issue_last ? written_next[1] : written_next[0];

  // Multiframe start check
  // A multiframe carries exactly 2560R data blocks, so we count them from one start to the next.
  // A start in blk1 leaves blk0 to the old multiframe. The sums come from flops alone, as above.
  assign kept_count = 2'(keep[0]) + 2'(keep[1]);
  assign mfs_late = word_mfs[1] && !word_mfs[0];
  assign since_plus1 = since_mfs + 22'd1;
  assign since_plus2 = since_mfs + 22'd2;
  assign mfs_in_place = mfs_late && keep[0] ? since_plus1 == mfs_blocks : since_mfs == mfs_blocks;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mfs_error <= 1'b0;
      since_mfs <= '0;
    end else begin
      mfs_error <= take && started && |word_mfs && !mfs_in_place;
      if (take && (starting || (started && |word_mfs))) begin
        since_mfs <= mfs_late ? 22'd1 : 22'(kept_count);
      end else if (take && started) begin
        case (kept_count)
          2'd2: since_mfs <= since_plus2;
          2'd1: since_mfs <= since_plus1;
          default: since_mfs <= since_mfs;
        endcase
      end
    end
  end

  // Rebuild queue feed
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= take && eb_data[EB_OH_VALID] && (started || starting);
    end
  end

  // A push registered just before a restart would land in the freshly cleared queue
  assign oh_push = push_pending && !clear;

  always_ff @(posedge clk) begin
    if (take) begin
      oh_num <= eb_data[EB_OH_NUM +: 3];
      oh_c <= eb_data[EB_OH_C];
      oh_cr <= eb_data[EB_OH_CR];
      oh_ca <= eb_data[EB_OH_CA];
      oh_crc_bad <= eb_data[EB_OH_CRC_BAD];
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

  // Eight cycles at most in an entry
  for (genvar b = 0; b < 8; b++) begin : gen_wait_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1 || clear !== 1'b0)
      !(!free_after[b] && $past(!free_after[b], 1) && $past(!free_after[b], 2) && $past(!free_after[b], 3)
        && $past(!free_after[b], 4) && $past(!free_after[b], 5) && $past(!free_after[b], 6)
        && $past(!free_after[b], 7)));
  end

  // Take spacing
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) eb_ready |-> !$past(eb_ready));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) eb_ready |-> eb_valid);

endmodule
