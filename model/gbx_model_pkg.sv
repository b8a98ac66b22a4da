// Reference model of the receive gearbox: 50G instance streams and the two 100G outputs
package gbx_model_pkg;

  typedef logic [65:0] block_t;
  typedef logic [131:0] word_t;

  // Block codes
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;
  localparam logic [7:0] TYPE_OH = 8'h4B;
  localparam logic [7:0] TYPE_ERROR = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [3:0] OCODE_OH = 4'h5;
  localparam logic [3:0] OCODE_PAD = 4'hA;

  localparam int FRAME_OH_BLOCKS = 8;
  localparam int MULTIFRAME_FRAMES = 32;
  localparam int SLOTS = 10;
  localparam int SLOTS_100G = 20;
  localparam int RING_BLOCKS = 480;

  function automatic block_t error_block();
    block_t value;
    value = '0;
    value[1:0] = SYNC_CTRL;
    value[9:2] = TYPE_ERROR;
    for (int code = 0; code < 8; code++) begin
      value[10 + 7 * code +: 7] = 7'h1E;
    end
    return value;
  endfunction

  function automatic block_t pad_block();
    block_t value;
    value = '0;
    value[1:0] = SYNC_CTRL;
    value[9:2] = TYPE_OH;
    value[37:34] = OCODE_PAD;
    return value;
  endfunction

  // CRC-16, x^16 + x^12 + x^5 + 1, payload bits from bit 2 upwards
  function automatic logic [15:0] crc16_bits(logic [15:0] crc, block_t value, int first, int last);
    logic feedback;
    for (int position = first; position <= last; position++) begin
      feedback = crc[15] ^ value[position];
      crc = crc << 1;
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] overhead_crc(block_t first, block_t second, block_t third);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = crc16_bits(crc, first, 2, 65);
    crc = crc16_bits(crc, second, 2, 65);
    crc = crc16_bits(crc, third, 2, 49);
    return crc;
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Data blocks carry their port and data serial number in the low macro's half, so a
  // block can be told from any other within a run by its low 33 bits alone.
  function automatic block_t data_block(int port, longint serial);
    block_t value;
    longint unsigned hash;
    hash = mix64({port[7:0], serial[55:0]});
    value[65:33] = hash[63:31];
    value[32:31] = port[1:0];
    value[30:10] = serial[20:0];
    if (serial % 7 == 5) begin
      value[9:2] = TYPE_START;
      value[1:0] = SYNC_CTRL;
    end else begin
      value[9:2] = hash[7:0];
      value[1:0] = SYNC_DATA;
    end
    return value;
  endfunction

  function automatic bit decode_data_block(block_t value, output int port, output longint serial);
    port = value[32:31];
    serial = value[30:10];
    return value === data_block(port, serial);
  endfunction

  // One 50G FlexE instance as its PCS delivers it. Position k counts blocks from the start
  // of multiframe 0, the same numbering on every port, so skew is only a matter of time.
  class gbx_instance_source;
    int port;
    int repeat_count = 1;
    logic [19:0] group_number;
    logic [7:0] instance_number;
    logic [255:0] phy_map;
    logic [15:0] calendar_a [SLOTS];
    logic [15:0] calendar_b [SLOTS];

    // Calendar switch by global frame number, -1 for never
    longint request_frame = -1;
    longint acknowledge_frame = -1;
    longint switch_frame = -1;

    bit crc_error_frame [longint];
    bit missing_oh_frame [longint];
    bit omf_error_frame [longint];
    bit remote_fault = 0;

    longint position;

    function new(int port, longint start_position);
      this.port = port;
      position = start_position;
      group_number = 20'h5_A3C1;
      instance_number = 8'(8'h10 + port);
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        phy_map[8 * byte_index +: 8] = 8'(mix64(byte_index + 100));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        calendar_a[slot] = 16'(16'h0100 * (port + 1) + slot);
        calendar_b[slot] = 16'(16'h0100 * (port + 1) + 16'h0080 + (slot ^ 3));
      end
    endfunction

    function longint period();
      return 10 * repeat_count + 1;
    endfunction

    function longint multiframe_blocks();
      return MULTIFRAME_FRAMES * FRAME_OH_BLOCKS * period();
    endfunction

    function longint data_per_multiframe();
      return MULTIFRAME_FRAMES * FRAME_OH_BLOCKS * 10 * repeat_count;
    endfunction

    function bit is_overhead(longint k);
      return k % period() == 0;
    endfunction

    function longint frame_of(longint k);
      return k / period() / FRAME_OH_BLOCKS;
    endfunction

    function int overhead_number(longint k);
      return int'((k / period()) % FRAME_OH_BLOCKS);
    endfunction

    function longint serial_of(longint k);
      return k - k / period() - 1;
    endfunction

    function longint position_of(longint serial);
      longint group;
      group = serial / (10 * repeat_count);
      return group * period() + 1 + serial % (10 * repeat_count);
    endfunction

    function longint next_multiframe_start(longint k);
      return ((k + multiframe_blocks() - 1) / multiframe_blocks()) * multiframe_blocks();
    endfunction

    // Overhead fields per global frame
    function bit calendar_bit(longint frame);
      return switch_frame >= 0 && frame >= switch_frame;
    endfunction

    function bit request_bit(longint frame);
      return request_frame >= 0 && frame >= request_frame && frame < switch_frame;
    endfunction

    function bit acknowledge_bit(longint frame);
      return acknowledge_frame >= 0 && frame >= acknowledge_frame && frame < switch_frame;
    endfunction

    function bit crc_bad(longint frame);
      return crc_error_frame.exists(frame);
    endfunction

    function block_t overhead_block(longint frame, int number, bit as_sent = 1);
      block_t first;
      block_t second;
      block_t third;
      int f;
      f = int'(frame % MULTIFRAME_FRAMES);

      first = '0;
      first[1:0] = SYNC_CTRL;
      first[9:2] = TYPE_OH;
      first[10] = calendar_bit(frame);
      first[11] = (f >= 16) ^ (as_sent && omf_error_frame.exists(frame));
      first[12] = remote_fault;
      first[33:14] = group_number;
      first[37:34] = OCODE_OH;

      second = '0;
      second[1:0] = SYNC_DATA;
      second[9:2] = phy_map[8 * f +: 8];
      second[17:10] = instance_number;
      second[33:18] = f < SLOTS ? calendar_a[f] : 16'h0;
      second[49:34] = f < SLOTS ? calendar_b[f] : 16'h0;
      second[50] = request_bit(frame);
      second[51] = acknowledge_bit(frame);

      third = '0;
      third[1:0] = SYNC_DATA;
      third[65:50] = overhead_crc(first, second, third);

      // A failed frame carries a changed calendar A client under the genuine CRC
      if (as_sent && crc_bad(frame)) begin
        second[33:18] = second[33:18] ^ 16'h8001;
      end

      // A missing OH block 1 goes out as a data block with the same payload
      if (as_sent && missing_oh_frame.exists(frame)) begin
        first[1:0] = SYNC_DATA;
      end

      case (number)
        0: return first;
        1: return second;
        2: return third;
        default: begin
          third = '0;
          third[1:0] = SYNC_DATA;
          return third;
        end
      endcase
    endfunction

    function block_t block_at(longint k);
      if (is_overhead(k)) begin
        return overhead_block(frame_of(k), overhead_number(k));
      end
      return data_block(port, serial_of(k));
    endfunction

    function word_t next_word();
      word_t word;
      word = {block_at(position + 1), block_at(position)};
      position += 2;
      return word;
    endfunction
  endclass

  // Register file values that shape the 100G overhead
  class gbx_overhead_registers;
    logic [19:0] group_number;
    logic [7:0] instance_number [2];
    logic [255:0] phy_map;
    logic [15:0] calendar_a [2][SLOTS_100G];
    logic [15:0] calendar_b [2][SLOTS_100G];

    function new();
      group_number = '0;
      phy_map = '0;
      for (int output_index = 0; output_index < 2; output_index++) begin
        instance_number[output_index] = '0;
        for (int slot = 0; slot < SLOTS_100G; slot++) begin
          calendar_a[output_index][slot] = '0;
          calendar_b[output_index][slot] = '0;
        end
      end
    endfunction

    function gbx_overhead_registers copy();
      copy = new();
      copy.group_number = group_number;
      copy.instance_number = instance_number;
      copy.phy_map = phy_map;
      copy.calendar_a = calendar_a;
      copy.calendar_b = calendar_b;
    endfunction

    // APB write, byte address
    function void write(logic [11:0] address, logic [31:0] data);
      int index;
      if (address == 12'h00C) begin
        group_number = data[19:0];
      end else if (address == 12'h010) begin
        instance_number[0] = data[7:0];
        instance_number[1] = data[15:8];
      end else if (address >= 12'h020 && address <= 12'h03C) begin
        index = (address - 12'h020) / 4;
        phy_map[32 * index +: 32] = data;
      end else if (address >= 12'h040 && address <= 12'h0DC) begin
        index = (address - 12'h040) / 4;
        if (index < 10) begin
          calendar_a[0][2 * index] = data[15:0];
          calendar_a[0][2 * index + 1] = data[31:16];
        end else if (index < 20) begin
          calendar_b[0][2 * (index - 10)] = data[15:0];
          calendar_b[0][2 * (index - 10) + 1] = data[31:16];
        end else if (index < 30) begin
          calendar_a[1][2 * (index - 20)] = data[15:0];
          calendar_a[1][2 * (index - 20) + 1] = data[31:16];
        end else begin
          calendar_b[1][2 * (index - 30)] = data[15:0];
          calendar_b[1][2 * (index - 30) + 1] = data[31:16];
        end
      end
    endfunction
  endclass

  // The two 100G outputs. Output j carries [A_i, B_i] with A = port 2j, and [OH, PAD] where
  // the 50G instances had their overhead, from the multiframe on which the four ports were
  // aligned. We learn that multiframe from the data word behind the first overhead word of an
  // alignment, then predict every later word exactly.
  class gbx_gearbox_model;
    gbx_instance_source source [4];
    gbx_overhead_registers registers;
    gbx_overhead_registers previous_registers;
    bit register_window = 0;

    bit synced = 0;
    longint next_position;
    longint align_multiframe = -1;
    bit restart_allowed = 1;
    longint restart_floor = 0;

    // An [OH, PAD] word seen at an alignment start waits for the data word behind it
    bit pending = 0;
    word_t pending_word [2];
    bit pending_start [2];

    // Words that can't be predicted, such as after a repeat count change under traffic,
    // are only checked for pairing while this is set
    bit relaxed = 0;
    longint relaxed_words = 0;

    longint first_c_frame [2] = '{-1, -1};

    bit parity_victim [longint];
    block_t sent_first [2];
    block_t sent_second [2];
    bit sent_known [2] = '{0, 0};

    int starts = 0;
    longint synced_words = 0;
    longint words_checked = 0;
    longint overhead_words = 0;

    // Port blocks seen in order at the outputs, and those missing from their place
    longint blocks_checked = 0;
    longint blocks_missed = 0;

    int failures = 0;
    string last_failure;

    function new(gbx_instance_source sources [4]);
      source = sources;
      registers = new();
    endfunction

    function int repeat_count();
      return source[0].repeat_count;
    endfunction

    function void fail(string message);
      failures++;
      last_failure = message;
    endfunction

    function void allow_restart(longint floor_position);
      restart_allowed = 1;
      if (floor_position > restart_floor) begin
        restart_floor = floor_position;
      end
    endfunction

    // Register writes that take effect at some frame near the write
    function void open_register_window();
      previous_registers = registers.copy();
      register_window = 1;
    endfunction

    function void close_register_window();
      register_window = 0;
    endfunction

    function void mark_parity_victim(int port, longint serial);
      parity_victim[{port[7:0], serial[55:0]}] = 1;
    endfunction

    function block_t stored_block(int port, longint serial);
      if (parity_victim.exists({port[7:0], serial[55:0]})) begin
        return error_block();
      end
      return data_block(port, serial);
    endfunction

    function block_t overhead_100g(int output_index, longint frame, int number, gbx_overhead_registers values);
      gbx_instance_source even;
      block_t value;
      int f;
      even = source[2 * output_index];
      f = int'(frame % MULTIFRAME_FRAMES);
      value = '0;
      case (number)
        0: begin
          value[1:0] = SYNC_CTRL;
          value[9:2] = TYPE_OH;
          value[10] = even.calendar_bit(frame);
          value[11] = f >= 16;
          value[33:14] = values.group_number;
          value[37:34] = OCODE_OH;
        end
        1: begin
          value[1:0] = SYNC_DATA;
          value[9:2] = values.phy_map[8 * f +: 8];
          value[17:10] = values.instance_number[output_index];
          value[33:18] = f < SLOTS_100G ? values.calendar_a[output_index][f] : 16'h0;
          value[49:34] = f < SLOTS_100G ? values.calendar_b[output_index][f] : 16'h0;
          value[50] = even.request_bit(frame);
          value[51] = even.acknowledge_bit(frame);
        end
        2: begin
          block_t first;
          block_t second;
          logic [15:0] crc;
          value[1:0] = SYNC_DATA;
          first = sent_known[output_index] ? sent_first[output_index] : overhead_100g(output_index, frame, 0, values);
          second = sent_known[output_index] ? sent_second[output_index] : overhead_100g(output_index, frame, 1, values);
          crc = overhead_crc(first, second, value);
          value[65:50] = even.crc_bad(frame) ? ~crc : crc;
        end
        default: begin
          value[1:0] = SYNC_DATA;
        end
      endcase
      return value;
    endfunction

    function word_t expected_word(int output_index, longint k, int choice);
      gbx_instance_source even;
      gbx_overhead_registers values;
      even = source[2 * output_index];
      values = choice == 0 ? registers : previous_registers;
      if (even.is_overhead(k)) begin
        return {pad_block(), overhead_100g(output_index, even.frame_of(k), even.overhead_number(k), values)};
      end
      return {stored_block(2 * output_index + 1, even.serial_of(k)), stored_block(2 * output_index, even.serial_of(k))};
    endfunction

    function bit is_start_overhead(longint k);
      return source[0].is_overhead(k) && source[0].overhead_number(k) == 0;
    endfunction

    function string describe(longint k);
      gbx_instance_source even;
      even = source[0];
      if (even.is_overhead(k)) begin
        return $sformatf("k=%0d OH n=%0d frame %0d (f=%0d)", k, even.overhead_number(k), even.frame_of(k),
                         even.frame_of(k) % MULTIFRAME_FRAMES);
      end
      return $sformatf("k=%0d data seq %0d slot %0d", k, even.serial_of(k), even.serial_of(k) % SLOTS);
    endfunction

    // One output word at position k, against the register values now or before a write
    function bit match_word(int output_index, longint k, word_t word, bit frame_start, output string message);
      word_t expected;
      bit start;
      start = is_start_overhead(k);
      expected = expected_word(output_index, k, 0);

      // Around a register write each field may hold the value before or after it
      if (word !== expected && register_window && source[0].is_overhead(k)) begin
        word_t earlier;
        earlier = expected_word(output_index, k, 1);
        if (((word ^ expected) & (word ^ earlier)) === '0) begin
          expected = word;
        end
      end
      if (word !== expected) begin
        message = $sformatf("out%0d %s: got %h expected %h", output_index, describe(k), word, expected);
        return 0;
      end
      if (frame_start !== start) begin
        message = $sformatf("out%0d %s: frame_start %b expected %b", output_index, describe(k), frame_start, start);
        return 0;
      end
      if (source[0].is_overhead(k)) begin
        if (source[0].overhead_number(k) == 0) begin
          if (word[10] && first_c_frame[output_index] < 0) begin
            first_c_frame[output_index] = source[0].frame_of(k);
          end
          sent_first[output_index] = word[65:0];
        end else if (source[0].overhead_number(k) == 1) begin
          sent_second[output_index] = word[65:0];
          sent_known[output_index] = 1;
        end
      end
      return 1;
    endfunction

    function bit check_pair(longint k, word_t words [2], bit frame_starts [2], output string message);
      for (int output_index = 0; output_index < 2; output_index++) begin
        if (!match_word(output_index, k, words[output_index], frame_starts[output_index], message)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A start is an [OH, PAD] word followed by the data word with slot 0 of a multiframe
    function bit try_start(word_t words [2], bit frame_starts [2], output string message);
      int port;
      longint serial;
      longint k;
      bit pending_ok;

      if (!decode_data_block(words[0][65:0], port, serial) || port != 0) begin
        if (!pending && words[0][1:0] == SYNC_CTRL && words[0][9:2] == TYPE_OH && words[0][37:34] == OCODE_OH
            && words[0][131:66] === pad_block()) begin
          pending = 1;
          pending_word = words;
          pending_start = frame_starts;
          message = "";
          return 1;
        end
        message = $sformatf("word %h is no alignment start", words[0]);
        return 0;
      end

      if (serial % source[0].data_per_multiframe() != 0) begin
        message = $sformatf("alignment start at data seq %0d, slot %0d, not a multiframe start", serial,
                            serial % source[0].data_per_multiframe());
        return 0;
      end

      k = source[0].position_of(serial);
      if (k < restart_floor) begin
        message = $sformatf("alignment start at %s is older than the last disturbance (position %0d)", describe(k),
                            restart_floor);
        return 0;
      end

      // The first word after alignment carries 100G overhead block 1
      if (!pending) begin
        message = $sformatf("alignment start at %s without its overhead word", describe(k));
        return 0;
      end
      pending = 0;
      sent_known = '{0, 0};
      if (!check_pair(k - 1, pending_word, pending_start, message)) begin
        return 0;
      end

      if (!check_pair(k, words, frame_starts, message)) begin
        return 0;
      end

      synced = 1;
      synced_words = 0;
      next_position = k + 1;
      align_multiframe = k / source[0].multiframe_blocks();
      starts++;
      restart_allowed = 0;
      return 1;
    endfunction

    function void watch_calendar_switch();
      first_c_frame = '{-1, -1};
    endfunction

    // Called once for every core cycle with valid outputs
    function void check(word_t words [2], bit frame_starts [2]);
      string message;
      string continuation_message;
      words_checked++;
      continuation_message = "";

      if (synced) begin
        if (check_pair(next_position, words, frame_starts, continuation_message)) begin
          if (source[0].is_overhead(next_position)) begin
            overhead_words++;
          end else begin
            blocks_checked += 4;
          end
          next_position++;
          synced_words++;
          return;
        end
        if (!restart_allowed && !relaxed) begin
          fail(continuation_message);
          if (!source[0].is_overhead(next_position)) begin
            blocks_missed += 4;
          end
          next_position++;
          return;
        end
        synced = 0;
      end

      if (!restart_allowed && !relaxed) begin
        fail($sformatf("output word %h while no alignment start was expected", words[0]));
        return;
      end

      if (try_start(words, frame_starts, message)) begin
        return;
      end
      pending = 0;

      if (relaxed) begin
        relaxed_words++;
        return;
      end
      fail(continuation_message == "" ? message : {continuation_message, "; ", message});
    endfunction

    // Ring index of a data block relative to the current alignment
    function int ring_index(longint serial);
      longint first;
      first = align_multiframe * source[0].data_per_multiframe();
      return int'((serial - first) % RING_BLOCKS);
    endfunction

    function int bank_of(int port, longint serial);
      return (ring_index(serial) + 2 * port) % 8;
    endfunction
  endclass

endpackage
