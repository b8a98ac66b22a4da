// Stimulus and rx-side reference of the port partition testbench
package gbx_port_bench_pkg;

  import gbx_model_pkg::*;

  typedef logic [151:0] eb_word_t;

  // Buffer word fields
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

  // Status addresses
  localparam int ST_STATE = 6'h00;
  localparam int ST_CRC_ERRORS = 6'h01;
  localparam int ST_LOCK_LOSSES = 6'h02;
  localparam int ST_OH_MISSES = 6'h03;
  localparam int ST_OMF_ERRORS = 6'h04;
  localparam int ST_GROUP = 6'h05;
  localparam int ST_INSTANCE = 6'h06;
  localparam int ST_EB_OVERFLOW = 6'h07;
  localparam int ST_PHY_MAP = 6'h08;
  localparam int ST_CAL_A = 6'h10;
  localparam int ST_CAL_B = 6'h18;
  localparam int ST_BLOCKS = 6'h20;

  function automatic bit is_block1(block_t value);
    return value[1:0] == SYNC_CTRL && value[9:2] == TYPE_OH && value[37:34] == OCODE_OH;
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  // One PCS stream. Blocks can be flipped or replaced by position, block 3 of a frame can
  // carry a CRC recomputed over blocks 1 and 2 as sent, and blocks can be skipped to slip.
  class port_stream;
    gbx_instance_source source;
    block_t flip [longint];
    block_t replace [longint];
    bit fix_crc [longint];
    block_t sent_overhead [longint];

    function new(int id, int repeat_count, longint start);
      source = new(id, start);
      source.repeat_count = repeat_count;
    endfunction

    function longint position();
      return source.position;
    endfunction

    function longint period();
      return source.period();
    endfunction

    function longint frame_blocks();
      return FRAME_OH_BLOCKS * source.period();
    endfunction

    function longint multiframe_blocks();
      return source.multiframe_blocks();
    endfunction

    // Position of overhead block n of frame f in multiframe m
    function longint overhead_position(longint multiframe, int frame, int number);
      return multiframe * multiframe_blocks() + longint'(frame) * frame_blocks() + longint'(number) * period();
    endfunction

    function longint current_multiframe();
      return source.position / multiframe_blocks();
    endfunction

    function block_t block_at(longint k);
      block_t value;
      value = source.block_at(k);
      if (source.is_overhead(k) && source.overhead_number(k) == 2 && fix_crc.exists(source.frame_of(k))) begin
        value[65:50] = overhead_crc(sent_overhead[k - 2 * period()], sent_overhead[k - period()], value);
      end
      if (replace.exists(k)) begin
        value = replace[k];
      end
      if (flip.exists(k)) begin
        value = value ^ flip[k];
      end
      if (source.is_overhead(k) && source.overhead_number(k) < 2) begin
        sent_overhead[k] = value;
      end
      return value;
    endfunction

    function word_t next_word();
      word_t word;
      word = {block_at(source.position + 1), block_at(source.position)};
      source.position += 2;
      return word;
    endfunction

    function void skip(longint blocks);
      source.position += blocks;
    endfunction
  endclass

  // What the partition does with one block, taken at the block
  typedef struct {
    bit data;
    bit written;
    bit mfs;
    bit mfs_unknown;
    int slot;
    bit after_overhead;
    int number;
    bit c;
    bit cr;
    bit ca;
    bit crc_bad;
  } block_result_t;

  // The rx side as the specification gives it: locator, CRC check, extraction and counters,
  // fed with every block the partition takes in
  class port_model;
    int repeat_count = 1;
    bit enabled = 0;

    // Locator
    bit frame_lock = 0;
    bit multiframe_lock = 0;
    bit candidate_valid = 0;
    longint candidate = 0;
    bit candidate_omf = 0;
    longint anchor = 0;
    int misses = 0;
    longint frame_count = 0;
    bit last_omf_valid = 0;
    bit last_omf = 0;
    bit transition_valid = 0;
    longint transition_frame = 0;
    int frame_number = 0;
    int omf_wrong = 0;
    bit start_pending = 0;
    bit start_unknown = 0;
    longint block_index = 0;

    // Overhead of the frame in progress
    block_t overhead [3];
    bit frame_crc_bad = 0;
    bit frame_found = 0;
    bit previous_overhead = 0;
    int previous_number = 0;
    bit c = 0;
    bit cr = 0;
    bit ca = 0;

    // Extracted fields and counters
    logic [19:0] group_number = '0;
    logic [7:0] instance_number = '0;
    logic [255:0] phy_map = '0;
    logic [15:0] calendar_a [SLOTS];
    logic [15:0] calendar_b [SLOTS];
    bit field_c = 0;
    bit field_cr = 0;
    bit field_ca = 0;
    bit field_rpf = 0;
    longint crc_errors = 0;
    longint lock_losses = 0;
    longint overhead_misses = 0;
    longint omf_errors = 0;

    // Multiframe lock changes, for the port_locked check
    realtime lock_change_time = 0;
    int lock_starts = 0;

    function new();
      reset();
    endfunction

    function void reset();
      drop_frame_lock();
      block_index = 0;
      previous_overhead = 0;
      previous_number = 0;
      c = 0;
      cr = 0;
      ca = 0;
      frame_crc_bad = 0;
      frame_found = 0;
      group_number = '0;
      instance_number = '0;
      phy_map = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        calendar_a[slot] = '0;
        calendar_b[slot] = '0;
      end
      field_c = 0;
      field_cr = 0;
      field_ca = 0;
      field_rpf = 0;
      crc_errors = 0;
      lock_losses = 0;
      overhead_misses = 0;
      omf_errors = 0;
    endfunction

    function longint period();
      return 10 * longint'(repeat_count) + 1;
    endfunction

    function longint frame_blocks();
      return FRAME_OH_BLOCKS * period();
    endfunction

    function void set_multiframe_lock(bit value);
      if (multiframe_lock != value) begin
        lock_change_time = $realtime;
        if (value) begin
          lock_starts++;
        end
      end
      multiframe_lock = value;
      start_pending = value;
      omf_wrong = 0;
    endfunction

    function void drop_frame_lock();
      frame_lock = 0;
      set_multiframe_lock(0);
      candidate_valid = 0;
      transition_valid = 0;
      last_omf_valid = 0;
      misses = 0;
    endfunction

    function void set_enabled(bit value);
      enabled = value;
      if (!value) begin
        drop_frame_lock();
      end
    endfunction

    function void extract();
      group_number = overhead[0][33:14];
      field_c = overhead[0][10];
      field_rpf = overhead[0][12];
      instance_number = overhead[1][17:10];
      field_cr = overhead[1][50];
      field_ca = overhead[1][51];
      if (multiframe_lock) begin
        phy_map[8 * frame_number +: 8] = overhead[1][9:2];
        if (frame_number < SLOTS) begin
          calendar_a[frame_number] = overhead[1][33:18];
          calendar_b[frame_number] = overhead[1][49:34];
        end
      end
    endfunction

    // Overhead block n at a position of the frame lock
    function void overhead_block(int number, block_t value);
      bit present;
      bit omf;
      logic [15:0] crc;
      if (number < 3) begin
        overhead[number] = value;
      end
      case (number)
        0: begin
          present = is_block1(value);
          omf = value[11];
          frame_count++;
          frame_found = present;
          if (present) begin
            c = value[10];
          end
          frame_crc_bad = 0;
          start_unknown = 0;
          if (multiframe_lock) begin
            frame_number = (frame_number + 1) % MULTIFRAME_FRAMES;
          end
          if (!present) begin
            start_unknown = multiframe_lock && frame_number == 0;
            overhead_misses++;
            misses++;
            last_omf_valid = 0;
            if (misses == 5) begin
              lock_losses++;
              drop_frame_lock();
            end
            return;
          end
          misses = 0;

          if (multiframe_lock) begin
            if (omf != (frame_number >= 16)) begin
              omf_errors++;
              omf_wrong++;
              if (omf_wrong == 2) begin
                set_multiframe_lock(0);
              end
            end else begin
              omf_wrong = 0;
            end
            if (multiframe_lock && frame_number == 0) begin
              start_pending = 1;
            end
          end

          if (last_omf_valid && last_omf && !omf) begin
            if (!multiframe_lock && transition_valid && frame_count - transition_frame == MULTIFRAME_FRAMES) begin
              set_multiframe_lock(1);
              frame_number = 0;
            end
            transition_valid = 1;
            transition_frame = frame_count;
          end
          last_omf = omf;
          last_omf_valid = 1;
        end
        1: begin
          cr = value[50];
          ca = value[51];
        end
        2: begin
          crc = overhead_crc(overhead[0], overhead[1], value);
          frame_crc_bad = crc != value[65:50];
          if (frame_crc_bad) begin
            crc_errors++;
          end else if (frame_found) begin
            extract();
          end
        end
        default: ;
      endcase
    endfunction

    function block_result_t take_block(block_t value);
      block_result_t result;
      longint index;
      longint offset;
      longint slot_index;
      int number;
      bit overhead_here;
      result = '{default: 0};
      index = block_index++;
      overhead_here = 0;
      number = 0;

      if (!enabled) begin
        previous_overhead = 0;
        return result;
      end

      if (!frame_lock) begin
        if (is_block1(value)) begin
          if (candidate_valid && index - candidate == frame_blocks()) begin
            frame_lock = 1;
            anchor = index;
            misses = 0;
            frame_count = -1;
            last_omf = candidate_omf;
            last_omf_valid = 1;
            transition_valid = 0;
          end else begin
            candidate_valid = 1;
            candidate = index;
            candidate_omf = value[11];
          end
        end else if (candidate_valid && index - candidate >= frame_blocks()) begin
          candidate_valid = 0;
        end
      end

      if (frame_lock) begin
        offset = index - anchor;
        slot_index = offset % period();
        number = int'((offset / period()) % FRAME_OH_BLOCKS);
        if (slot_index == 0) begin
          overhead_here = 1;
          overhead_block(number, value);
        end else begin
          result.data = 1;
          result.slot = int'((slot_index - 1) % SLOTS);
          result.written = multiframe_lock;
          result.mfs = multiframe_lock && start_pending;
          result.mfs_unknown = multiframe_lock && start_unknown;
          if (result.written) begin
            start_pending = 0;
            start_unknown = 0;
          end
          result.after_overhead = previous_overhead;
          result.number = previous_number;
          result.c = c;
          result.cr = cr;
          result.ca = ca;
          result.crc_bad = previous_overhead && previous_number == 2 && frame_crc_bad;
        end
      end

      previous_overhead = overhead_here;
      previous_number = number;
      return result;
    endfunction

    // Buffer word for one rx word, with the bits that the specification leaves open masked.
    // Returns 0 when nothing of the word is written.
    function bit take_word(word_t word, output eb_word_t expected, output eb_word_t mask);
      block_result_t result [2];
      int first;
      result[0] = take_block(word[65:0]);
      result[1] = take_block(word[131:66]);
      expected = '0;
      mask = '1;
      if (!result[0].written && !result[1].written) begin
        return 0;
      end
      first = result[0].written ? 0 : 1;
      expected[131:0] = word;
      for (int half = 0; half < 2; half++) begin
        expected[EB_VALID + half] = result[half].written;
        expected[EB_MFS + half] = result[half].mfs;
        mask[EB_MFS + half] = !result[half].mfs_unknown;
        if (result[half].written) begin
          expected[EB_SLOT0 + 4 * half +: 4] = 4'(result[half].slot);
        end else begin
          mask[EB_SLOT0 + 4 * half +: 4] = '0;
        end
      end
      expected[EB_OH_VALID] = result[first].after_overhead;
      if (result[first].after_overhead) begin
        expected[EB_OH_NUM +: 3] = 3'(result[first].number);
      end else begin
        mask[EB_OH_NUM +: 3] = '0;
      end
      expected[EB_OH_C] = result[first].c;
      expected[EB_OH_CR] = result[first].cr;
      expected[EB_OH_CA] = result[first].ca;
      expected[EB_OH_CRC_BAD] = result[first].crc_bad;
      // An overhead block behind the first valid block may already count for the word
      if (first == 0 && !result[1].data) begin
        mask[EB_OH_C] = c == result[0].c;
        mask[EB_OH_CR] = cr == result[0].cr;
        mask[EB_OH_CA] = ca == result[0].ca;
      end
      return 1;
    endfunction

    function logic [31:0] status(int address, bit enabled_seen, longint overflows, longint blocks);
      logic [31:0] value;
      value = '0;
      case (address)
        ST_STATE: value[6:0] = {field_rpf, field_ca, field_cr, field_c, enabled_seen, multiframe_lock, frame_lock};
        ST_CRC_ERRORS: value[15:0] = saturate16(crc_errors);
        ST_LOCK_LOSSES: value[15:0] = saturate16(lock_losses);
        ST_OH_MISSES: value[15:0] = saturate16(overhead_misses);
        ST_OMF_ERRORS: value[15:0] = saturate16(omf_errors);
        ST_GROUP: value[19:0] = group_number;
        ST_INSTANCE: value[7:0] = instance_number;
        ST_EB_OVERFLOW: value[15:0] = saturate16(overflows);
        ST_BLOCKS: value = 32'(blocks);
        default: begin
          if (address >= ST_PHY_MAP && address < ST_PHY_MAP + 8) begin
            value = phy_map[32 * (address - ST_PHY_MAP) +: 32];
          end else if (address >= ST_CAL_A && address < ST_CAL_A + 5) begin
            value = {calendar_a[2 * (address - ST_CAL_A) + 1], calendar_a[2 * (address - ST_CAL_A)]};
          end else if (address >= ST_CAL_B && address < ST_CAL_B + 5) begin
            value = {calendar_b[2 * (address - ST_CAL_B) + 1], calendar_b[2 * (address - ST_CAL_B)]};
          end
        end
      endcase
      return value;
    endfunction
  endclass

endpackage
