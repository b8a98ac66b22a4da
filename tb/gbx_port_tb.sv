// Self-checking testbench of the port partition gbx_port
module gbx_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gbx_model_pkg::*;
  import gbx_port_bench_pkg::*;

  localparam int EB_DEPTH = 14;
  localparam real RX_PERIOD_NS = 2.56;
  localparam int STATUS_LIMIT = 256;

  // Device ports
  logic           rx_clk = 1'b0;
  logic           rx_rst_n = 1'b0;
  logic [131:0]   pcs_data = '0;
  logic           pcs_valid = 1'b0;
  logic           core_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  logic [151:0]   eb_data;
  logic           eb_valid;
  logic           eb_ready = 1'b0;
  logic           port_locked;
  logic           stat_req = 1'b0;
  logic [5:0]     stat_addr = '0;
  logic           stat_ack;
  logic [31:0]    stat_rdata;
  logic           port_enable = 1'b0;
  logic [9:0]     oh_repeat = 10'd1;
  logic [3:0]     scan_out;

  gbx_port dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .pcs_data(pcs_data), .pcs_valid(pcs_valid),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .eb_data(eb_data), .eb_valid(eb_valid), .eb_ready(eb_ready), .port_locked(port_locked),
    .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(stat_ack), .stat_rdata(stat_rdata),
    .port_enable(port_enable), .oh_repeat(oh_repeat),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  // Run state
  string test_name = "traffic";
  real core_period = 1.0;
  int failures = 0;
  longint core_cycle = 0;
  port_stream stream;
  port_model model;

  function automatic void fail(string message);
    failures++;
    if (failures <= 12) begin
      $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  // Clocks
  bit core_running = 1;
  bit rx_running = 1;
  real rx_phase = 0.37;

  initial begin
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  // The rx side drives the next PCS word on the falling edge
  initial begin
    #(rx_phase);
    forever begin
      if (rx_running) begin
        rx_clk = 1'b1;
      end
      #(RX_PERIOD_NS / 2.0);
      // A word is driven only after the last one was taken in by a rising edge
      if (rx_running && rx_clk) begin
        rx_clk = 1'b0;
        drive_pcs_word();
      end
      #(RX_PERIOD_NS / 2.0);
    end
  end

  // Expected buffer words, in rx order. A word that may or may not reach the output (around
  // a disable or a reset) is not a must.
  typedef struct {
    eb_word_t word;
    eb_word_t mask;
    bit must;
    bit lock_start;
    longint serial;
  } expected_t;

  expected_t expected_words [$];
  longint words_sent = 0;
  int may_words = 0;
  int disable_lag = -1;
  int skip_words = 0;
  int enable_countdown = 0;
  int gap_percent = 0;
  int gap_request = 0;
  bit hold_stream = 0;
  int lock_starts_queued = 0;

  task automatic drive_pcs_word();
    word_t word;
    eb_word_t expected;
    eb_word_t mask;
    if (stream == null) begin
      return;
    end
    if (hold_stream || gap_request > 0 || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      if (gap_request > 0) begin
        gap_request--;
      end
      pcs_valid = 1'b0;
      pcs_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      return;
    end

    word = stream.next_word();
    pcs_valid = 1'b1;
    pcs_data = word;
    words_sent++;

    // A disable takes a few rx cycles to reach the locator
    if (disable_lag > 0) begin
      disable_lag--;
    end else if (disable_lag == 0) begin
      disable_lag = -1;
      model.set_enabled(0);
    end

    if (enable_countdown > 0) begin
      enable_countdown--;
      if (enable_countdown == 0) begin
        model.repeat_count = oh_repeat;
        model.set_enabled(1);
      end
    end

    if (skip_words > 0) begin
      skip_words--;
      return;
    end
    if (model.take_word(word, expected, mask)) begin
      expected_t entry;
      entry.word = expected;
      entry.mask = mask;
      entry.must = may_words == 0;
      entry.lock_start = model.lock_starts != lock_starts_queued;
      entry.serial = words_sent;
      lock_starts_queued = model.lock_starts;
      expected_words.push_back(entry);
    end
    if (may_words > 0) begin
      may_words--;
    end
  endtask

  // Every word not yet taken may be lost to a buffer hold
  function automatic void words_may_be_lost();
    foreach (expected_words[index]) begin
      expected_words[index].must = 0;
    end
  endfunction

  // Buffer side: takes words by the take mode and checks each against the model
  localparam int TAKE_FULL = 0;
  localparam int TAKE_RANDOM = 1;
  localparam int TAKE_STALL = 2;

  int take_mode = TAKE_FULL;
  int take_percent = 100;
  bit drop_mode = 0;
  longint words_taken = 0;
  longint blocks_taken = 0;
  longint drops = 0;
  longint run_after_gap = 0;
  longint last_serial = 0;
  bit counting_run = 0;
  longint first_run = -1;
  eb_word_t taken_word;
  bit after_take = 0;
  bit shown_valid = 0;
  eb_word_t shown_word;
  realtime hold_until = 0;

  function automatic string field_diff(eb_word_t got, eb_word_t expected, eb_word_t mask);
    eb_word_t diff;
    diff = (got ^ expected) & mask;
    return $sformatf("blk0 %0s blk1 %0s valid %b/%b slots %h,%h/%h,%h mfs %b/%b oh_valid %b/%b num %0d/%0d c %b/%b cr %b/%b ca %b/%b crc_bad %b/%b",
                     diff[65:0] != 0 ? "differs" : "ok", diff[131:66] != 0 ? "differs" : "ok",
                     got[133:132], expected[133:132], got[137:134], got[141:138], expected[137:134], expected[141:138],
                     got[143:142], expected[143:142], got[EB_OH_VALID], expected[EB_OH_VALID],
                     got[147:145], expected[147:145], got[EB_OH_C], expected[EB_OH_C], got[EB_OH_CR], expected[EB_OH_CR],
                     got[EB_OH_CA], expected[EB_OH_CA], got[EB_OH_CRC_BAD], expected[EB_OH_CRC_BAD]);
  endfunction

  function automatic void take_word(eb_word_t word);
    int found;
    expected_t entry;
    found = -1;
    foreach (expected_words[index]) begin
      if (expected_words[index].word[131:0] === word[131:0]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected buffer word %h (%0d words pending)", word, expected_words.size()));
      return;
    end

    for (int index = 0; index < found; index++) begin
      if (expected_words[0].must) begin
        if (drop_mode) begin
          drops++;
        end else begin
          fail($sformatf("buffer word of rx word %0d skipped (%0d pending, last taken %0d)", expected_words[0].serial,
                         expected_words.size(), last_serial));
        end
      end
      void'(expected_words.pop_front());
    end
    entry = expected_words.pop_front();

    if (((word ^ entry.word) & entry.mask) !== '0) begin
      fail($sformatf("buffer word of rx word %0d: %s", entry.serial, field_diff(word, entry.word, entry.mask)));
    end
    if (entry.lock_start && port_locked !== 1'b1) begin
      fail($sformatf("first word of a lock (rx word %0d) shown while port_locked is %b", entry.serial, port_locked));
    end

    // Length of the first unbroken run after a stall
    if (counting_run) begin
      if (found == 0 && (words_taken == 0 || entry.serial == last_serial + 1)) begin
        run_after_gap++;
      end else if (first_run < 0) begin
        first_run = run_after_gap;
        counting_run = 0;
      end
    end
    last_serial = entry.serial;
    words_taken++;
    blocks_taken += word[132] + word[133];
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (eb_ready) begin
      eb_ready <= 1'b0;
      // The taken word is still shown in the cycle after the take
      if ($realtime > hold_until && (eb_valid !== 1'b1 || eb_data !== taken_word)) begin
        fail($sformatf("taken word not held for one cycle (eb_valid %b)", eb_valid));
      end
      after_take = 1;
      shown_valid = 0;
    end else begin
      if (!after_take && shown_valid && core_rst_n === 1'b1 && $realtime > hold_until && (eb_valid !== 1'b1 || eb_data !== shown_word)) begin
        fail($sformatf("buffer word changed before it was taken (eb_valid %b)", eb_valid));
      end
      after_take = 0;
      shown_valid = eb_valid === 1'b1;
      shown_word = eb_data;
      if (eb_valid === 1'b1 && core_rst_n === 1'b1) begin
        if (take_mode == TAKE_FULL || (take_mode == TAKE_RANDOM && $urandom_range(99) < take_percent)) begin
          eb_ready <= 1'b1;
          taken_word = eb_data;
          take_word(eb_data);
        end
      end
    end
  end

  // Status master, as the register file drives the port
  realtime late_ack_until = 0;
  longint status_reads = 0;

  task automatic status_access(logic [5:0] address, output logic [31:0] data, output bit answered,
                               input int limit = STATUS_LIMIT);
    int cycles;
    cycles = 0;
    answered = 0;
    data = '0;
    while (stat_ack !== 1'b0 && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    if (stat_ack !== 1'b0) begin
      return;
    end
    stat_addr = address;
    stat_req = 1'b1;
    while (cycles < limit) begin
      @(negedge core_clk);
      cycles++;
      if (stat_ack === 1'b1) begin
        answered = 1;
        data = stat_rdata;
        break;
      end
    end
    stat_req = 1'b0;
    if (!answered) begin
      late_ack_until = $realtime + 40.0 * core_period;
    end
    status_reads++;
  endtask

  // Waits until the acknowledge of the last read has fallen
  task automatic status_idle(int limit = 80);
    for (int cycle = 0; cycle < limit && stat_ack !== 1'b0; cycle++) begin
      @(negedge core_clk);
    end
    if (stat_ack !== 1'b0) begin
      fail("stat_ack stays high after stat_req fell");
    end
  endtask

  task automatic status_read(logic [5:0] address, output logic [31:0] data);
    bit answered;
    int start;
    start = int'(core_cycle);
    status_access(address, data, answered);
    if (!answered) begin
      fail($sformatf("status read of 0x%02h not answered", address));
    end else if (int'(core_cycle) - start > 40) begin
      fail($sformatf("status read of 0x%02h took %0d cycles", address, int'(core_cycle) - start));
    end
    status_idle();
  endtask

  // Acknowledge and read data seen from the core side
  bit last_ack = 0;
  logic [31:0] last_rdata;
  bit last_req = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && $realtime > hold_until) begin
      if (stat_ack === 1'b1 && !last_ack && !last_req && $realtime > late_ack_until) begin
        fail("stat_ack rose without a request");
      end
      if (stat_ack === 1'b1 && last_ack && stat_rdata !== last_rdata) begin
        fail("stat_rdata changed while stat_ack was high");
      end
    end
    last_ack = stat_ack === 1'b1;
    last_rdata = stat_rdata;
    last_req = stat_req;
  end

  // port_locked follows the model's multiframe lock once both have settled
  realtime settle_from = 0;

  always @(negedge core_clk) begin
    realtime since;
    since = model == null ? 0.0 : model.lock_change_time;
    if (settle_from > since) begin
      since = settle_from;
    end
    if (model != null && $realtime > since + 40.0
        && port_locked !== (model.multiframe_lock && rx_rst_n && core_rst_n)) begin
      fail($sformatf("port_locked %b, expected %b", port_locked, model.multiframe_lock));
      settle_from = $realtime + 1000.0;
    end
  end

  // Outputs that a reset holds at 0, from the third core edge after it falls
  int core_edges_in_reset = 0;
  int core_edges_in_rx_reset = 0;

  always @(posedge core_clk) begin
    core_edges_in_reset = core_rst_n === 1'b0 ? core_edges_in_reset + 1 : 0;
    core_edges_in_rx_reset = rx_rst_n === 1'b0 ? core_edges_in_rx_reset + 1 : 0;
  end

  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 3 && {eb_valid, port_locked, stat_ack} !== 3'b000) begin
      fail($sformatf("in core reset: eb_valid %b port_locked %b stat_ack %b", eb_valid, port_locked, stat_ack));
    end
    if (core_edges_in_rx_reset >= 3 && {eb_valid, port_locked, stat_ack} !== 3'b000) begin
      fail($sformatf("in rx reset: eb_valid %b port_locked %b stat_ack %b", eb_valid, port_locked, stat_ack));
    end
  end

  // Stimulus helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_position(longint position);
    while (stream.position() < position) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_words(longint words);
    longint target;
    target = words_sent + words;
    while (words_sent < target) begin
      @(negedge core_clk);
    end
  endtask

  // Middle of frame f of the next multiframe that still has it ahead
  task automatic wait_mid_frame(int frame);
    longint target;
    target = stream.overhead_position(stream.current_multiframe(), frame, 3) + 6;
    if (target <= stream.position()) begin
      target += stream.multiframe_blocks();
    end
    wait_position(target);
  endtask

  function automatic longint next_start();
    return stream.overhead_position(stream.current_multiframe() + 1, 0, 0);
  endfunction

  task automatic new_stream(int id, int repeat_count, bit odd, int first_frame = 4);
    stream = new(id, repeat_count, 0);
    stream.source.position = 4 * stream.multiframe_blocks() + longint'(first_frame) * stream.frame_blocks()
                             - longint'(odd);
  endtask

  task automatic set_enable(bit value);
    @(negedge core_clk);
    port_enable = value;
    settle_from = $realtime;
    if (value) begin
      disable_lag = -1;
      model.repeat_count = oh_repeat;
      model.set_enabled(1);
    end else if (model.enabled) begin
      disable_lag = 8;
      may_words = 10;
    end
  endtask

  task automatic wait_lock(int starts, real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (model.lock_starts < starts && $realtime < deadline) begin
      wait_core(16);
    end
    if (model.lock_starts < starts) begin
      fail($sformatf("model reached no multiframe lock within %0.0f ns", timeout_ns));
    end
    wait_core(200);
    if (port_locked !== 1'b1) begin
      fail("port_locked low after the multiframe lock");
    end
  endtask

  // Power-up with both resets, then enable in the middle of a multiframe
  task automatic bring_up(int repeat_count, bit odd, int id = 0);
    oh_repeat = 10'(repeat_count);
    new_stream(id, repeat_count, odd);
    model = new();
    model.repeat_count = repeat_count;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #30;
    rx_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    skip_words = 8;
    wait_core(40);
    expect_status_all("after power-up");
    wait_mid_frame(8);
    set_enable(1);
    wait_lock(1, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
  endtask

  // Status checks with the stream paused, so that every value is stable
  bit blocks_unknown = 0;
  longint blocks_base = 0;
  longint overflow_base = 0;

  task automatic pause_stream();
    hold_stream = 1;
    repeat (12) @(posedge rx_clk);
    wait_core(4);
  endtask

  task automatic resume_stream();
    hold_stream = 0;
  endtask

  // The buffer is empty once every word sent before the pause has been taken
  task automatic drain();
    for (int cycle = 0; cycle < 400 && expected_words.size() != 0; cycle++) begin
      @(negedge core_clk);
    end
    wait_core(8);
    foreach (expected_words[index]) begin
      if (expected_words[index].must) begin
        fail($sformatf("buffer word of rx word %0d never shown", expected_words[index].serial));
        break;
      end
    end
    expected_words.delete();
    if (eb_valid !== 1'b0) begin
      fail("eb_valid high with no word left to show");
    end
  endtask

  task automatic expect_status(int address, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [31:0] expected;
    status_read(6'(address), data);
    expected = model.status(address, port_enable, drops - overflow_base, blocks_taken - blocks_base);
    if (address == ST_BLOCKS && blocks_unknown) begin
      blocks_base = blocks_taken - longint'(data);
      blocks_unknown = 0;
      expected = data;
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: status 0x%02h is 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_status_all(string what);
    pause_stream();
    if (take_mode != TAKE_STALL) begin
      drain();
    end
    for (int address = 0; address < 64; address++) begin
      expect_status(address, what);
    end
    resume_stream();
  endtask

  task automatic expect_status_list(string what, int addresses [$]);
    pause_stream();
    foreach (addresses[index]) begin
      expect_status(addresses[index], what);
    end
    resume_stream();
  endtask

  task automatic finish_test();
    pause_stream();
    if (take_mode == TAKE_STALL) begin
      take_mode = TAKE_FULL;
    end
    drain();
    expect_status(ST_BLOCKS, "at the end");
    expect_status(ST_EB_OVERFLOW, "at the end");
    $display("summary: %0d rx words, %0d buffer words taken, %0d blocks, %0d dropped, %0d status reads, %0d lock starts",
             words_sent, words_taken, blocks_taken, drops, status_reads, model.lock_starts);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  // Frame corruption helpers
  function automatic void flip_bit(longint position, int bit_index, bit fix);
    block_t mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    // Read the old mask first, because the simulator makes the new entry before it reads the old one
    if (stream.flip.exists(position)) begin
      mask = mask ^ stream.flip[position];
    end
    stream.flip[position] = mask;
    if (fix) begin
      stream.fix_crc[stream.source.frame_of(position)] = 1;
    end
  endfunction

  // Tests
  task automatic test_traffic();
    longint multiframe;
    block_t fake;
    gap_percent = 12;
    take_mode = TAKE_RANDOM;
    take_percent = 80;
    bring_up(1, 0);
    wait_words(200);
    expect_status_all("locked");

    // Look-alikes of block 1 in data positions are data
    multiframe = stream.current_multiframe() + 1;
    fake = stream.source.overhead_block(0, 0);
    stream.replace[stream.overhead_position(multiframe, 3, 4) + 2] = fake;
    fake[37:34] = OCODE_PAD;
    stream.replace[stream.overhead_position(multiframe, 4, 2) + 7] = fake;

    // New far-end fields show after a multiframe
    stream.source.group_number = 20'hA_5C3E;
    stream.source.instance_number = 8'hC7;
    stream.source.remote_fault = 1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stream.source.calendar_a[slot] = 16'($urandom);
      stream.source.calendar_b[slot] = 16'($urandom);
    end
    stream.source.phy_map = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    wait_position(stream.overhead_position(multiframe + 1, 0, 3));
    take_mode = TAKE_FULL;
    gap_percent = 0;
    expect_status_all("new fields");
    stream.source.remote_fault = 0;
    wait_words(1500);
    expect_status_list("remote fault cleared", '{ST_STATE});

    // Reads given up after 1 to 14 cycles, each followed by a read of another address
    for (int cycles = 1; cycles < 15; cycles++) begin
      @(negedge core_clk);
      stat_addr = 6'(ST_GROUP + cycles % 2);
      stat_req = 1'b1;
      wait_core(cycles);
      stat_req = 1'b0;
      late_ack_until = $realtime + 40.0 * core_period;
      status_idle();
      expect_status_list("after a read given up", '{ST_PHY_MAP + cycles % 8});
    end
  endtask

  // Overhead block 1 in the second half of each PCS word
  task automatic test_odd_words();
    rx_phase = 1.91;
    take_mode = TAKE_FULL;
    gap_percent = 5;
    bring_up(2, 1, 1);
    wait_words(500);
    expect_status_all("locked");
    stream.source.group_number = 20'h0_0001;
    stream.source.instance_number = 8'h01;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stream.source.calendar_a[slot] = 16'h8000 >> slot;
      stream.source.calendar_b[slot] = 16'h0001 << slot;
    end
    stream.source.phy_map = {8{32'h8421_1248}};
    wait_position(next_start() + stream.multiframe_blocks() + 10);
    expect_status_all("new fields");
  endtask

  task automatic test_crc();
    longint multiframe;
    int bits [$];
    int addresses [$];
    take_mode = TAKE_FULL;
    gap_percent = 4;
    oh_repeat = 10'd1;
    new_stream(2, 1, 0);
    model = new();
    model.repeat_count = 1;
    #30;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    skip_words = 8;
    wait_core(40);

    // A bad frame before frame lock is not counted
    wait_mid_frame(8);
    multiframe = stream.current_multiframe();
    flip_bit(stream.overhead_position(multiframe, 9, 2), 55, 0);
    flip_bit(stream.overhead_position(multiframe, 10, 2), 57, 0);
    set_enable(1);
    wait_lock(1, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked");

    // Bad frames in every field, each read before the next good frame replaces it
    bits = '{20, 10, 12, 33, 14};
    foreach (bits[index]) begin
      multiframe = stream.current_multiframe() + 1;
      flip_bit(stream.overhead_position(multiframe, index + 1, 0), bits[index], 0);
      wait_position(stream.overhead_position(multiframe, index + 1, 3) + 2);
      addresses = '{ST_STATE, ST_CRC_ERRORS, ST_GROUP};
      expect_status_list("bad block 1", addresses);
    end
    bits = '{2, 9, 10, 17, 18, 33, 34, 49, 50, 51, 60};
    foreach (bits[index]) begin
      multiframe = stream.current_multiframe() + 1;
      flip_bit(stream.overhead_position(multiframe, index, 1), bits[index], 0);
      wait_position(stream.overhead_position(multiframe, index, 3) + 2);
      addresses = '{ST_STATE, ST_CRC_ERRORS, ST_INSTANCE, ST_PHY_MAP + index / 4, ST_CAL_A + index / 2,
                    ST_CAL_B + index / 2};
      expect_status_list("bad block 2", addresses);
    end
    bits = '{50, 65, 30, 2, 49};
    foreach (bits[index]) begin
      multiframe = stream.current_multiframe() + 1;
      flip_bit(stream.overhead_position(multiframe, 20 + index, 2), bits[index], 0);
    end
    wait_position(stream.overhead_position(multiframe, 25, 0));
    expect_status_list("bad block 3", '{ST_CRC_ERRORS});

    // A run of bad frames
    multiframe = stream.current_multiframe() + 1;
    for (int frame = 0; frame < 32; frame += 3) begin
      flip_bit(stream.overhead_position(multiframe, frame, 1), 40, 0);
    end
    wait_position(stream.overhead_position(multiframe + 1, 1, 0));
    expect_status_all("after a run of bad frames");
  endtask

  task automatic test_lock_loss();
    longint multiframe;
    take_mode = TAKE_FULL;
    gap_percent = 6;
    bring_up(1, 0, 3);
    multiframe = stream.current_multiframe() + 1;

    // Misses of three kinds, none long enough to lose the lock
    flip_bit(stream.overhead_position(multiframe, 5, 0), 0, 0);
    flip_bit(stream.overhead_position(multiframe, 5, 0), 1, 0);
    flip_bit(stream.overhead_position(multiframe, 6, 0), 4, 1);
    for (int frame = 12; frame < 16; frame++) begin
      flip_bit(stream.overhead_position(multiframe, frame, 0), 34 + frame % 4, 1);
    end
    // One OMF error keeps multiframe lock
    flip_bit(stream.overhead_position(multiframe, 20, 0), 11, 1);
    wait_position(stream.overhead_position(multiframe, 22, 0));
    expect_status_all("misses and one OMF error");

    // Five misses across a multiframe start lose frame lock
    multiframe = stream.current_multiframe() + 1;
    for (int frame = 29; frame < 34; frame++) begin
      flip_bit(stream.overhead_position(multiframe, frame, 0), 9, 1);
    end
    wait_position(stream.overhead_position(multiframe + 1, 1, 3));
    expect_status_list("frame lock lost", '{ST_STATE, ST_LOCK_LOSSES, ST_OH_MISSES, ST_OMF_ERRORS});
    wait_lock(2, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("frame lock regained");

    // Two OMF errors lose multiframe lock but not frame lock
    multiframe = stream.current_multiframe() + 1;
    flip_bit(stream.overhead_position(multiframe, 0, 0), 11, 1);
    flip_bit(stream.overhead_position(multiframe, 1, 0), 11, 1);
    wait_position(stream.overhead_position(multiframe, 2, 3));
    expect_status_list("multiframe lock lost", '{ST_STATE, ST_LOCK_LOSSES, ST_OMF_ERRORS});
    wait_lock(3, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("multiframe lock regained");

    // A one-block slip
    wait_mid_frame(12);
    stream.skip(1);
    wait_lock(4, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("after the slip");

    // A third loss, within a multiframe
    multiframe = stream.current_multiframe() + 1;
    for (int frame = 6; frame < 11; frame++) begin
      flip_bit(stream.overhead_position(multiframe, frame, 0), 36, 1);
    end
    wait_lock(5, 4.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("after a third loss");
  endtask

  // Multiframe lock from search: misses and an OMF error between the two OMF falls, and a
  // missing block 1 whose fields must not be taken
  task automatic test_multiframe_search();
    longint multiframe;
    take_mode = TAKE_FULL;
    gap_percent = 3;
    bring_up(2, 0, 2);

    // Block 1 missing with other C, RPF and group bits, under a CRC that matches
    multiframe = stream.current_multiframe() + 1;
    flip_bit(stream.overhead_position(multiframe, 4, 0), 1, 1);
    flip_bit(stream.overhead_position(multiframe, 4, 0), 10, 1);
    flip_bit(stream.overhead_position(multiframe, 4, 0), 12, 1);
    flip_bit(stream.overhead_position(multiframe, 4, 0), 25, 1);
    wait_position(stream.overhead_position(multiframe, 4, 3) + 2);
    expect_status_list("missing block 1", '{ST_STATE, ST_GROUP, ST_CRC_ERRORS, ST_OH_MISSES});

    // With block 1 in either half of the PCS word: one miss between the falls keeps the first
    // fall, and an OMF error or a miss where the second fall is due puts the lock one
    // multiframe later
    for (int half = 0; half < 2; half++) begin
      for (int round = 0; round < 3; round++) begin
        wait_mid_frame(10);
        set_enable(0);
        wait_words(10);
        if (half == 1 && round == 0) begin
          stream.skip(1);
        end
        wait_words(10);
        set_enable(1);
        multiframe = stream.current_multiframe();
        case (round)
          0: flip_bit(stream.overhead_position(multiframe + 1, 5, 0), 9, 1);
          1: flip_bit(stream.overhead_position(multiframe + 2, 0, 0), 11, 1);
          default: flip_bit(stream.overhead_position(multiframe + 2, 0, 0), 0, 1);
        endcase
        wait_position(stream.overhead_position(multiframe + 2, 20, 0));
        expect_status_list("before multiframe lock", '{ST_STATE, ST_OH_MISSES, ST_OMF_ERRORS});
        wait_lock(2 + 3 * half + round, 5.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
      end
    end
    expect_status_all("locked");
  endtask

  task automatic test_calendar();
    longint frame;
    take_mode = TAKE_RANDOM;
    take_percent = 90;
    gap_percent = 3;
    bring_up(1, 0, 1);
    frame = stream.source.frame_of(stream.position());
    stream.source.request_frame = frame + 3;
    stream.source.acknowledge_frame = frame + 9;
    stream.source.switch_frame = frame + 14;
    for (int step = 0; step < 5; step++) begin
      wait_position((frame + 2 + 3 * step) * stream.frame_blocks() + 3 * stream.period() + 4);
      expect_status_list("calendar switch", '{ST_STATE});
    end
    wait_position((frame + 16) * stream.frame_blocks());
    frame = stream.source.frame_of(stream.position());
    stream.source.request_frame = frame + 2;
    stream.source.acknowledge_frame = frame + 4;
    stream.source.switch_frame = frame + 6;
    stream.source.remote_fault = 1;
    wait_position((frame + 7) * stream.frame_blocks() + 3 * stream.period() + 4);
    expect_status_list("second switch", '{ST_STATE});
  endtask

  task automatic test_back_pressure();
    take_mode = TAKE_FULL;
    gap_percent = 0;
    bring_up(1, 0, 2);
    wait_words(300);

    // A long stall keeps the buffer's words and the one shown on eb_data, and drops the rest.
    // The stalls start at every read pointer value of the two laps.
    drop_mode = 1;
    for (int round = 0; round < 2 * EB_DEPTH; round++) begin
      take_mode = TAKE_STALL;
      wait_words(30);
      counting_run = 1;
      run_after_gap = 0;
      first_run = -1;
      take_mode = TAKE_FULL;
      wait_words(30 + round % 3);
      if (first_run != EB_DEPTH + 1) begin
        fail($sformatf("%0d words kept through a stall, expected %0d", first_run, EB_DEPTH + 1));
      end
    end
    expect_status_list("after stalls", '{ST_EB_OVERFLOW});

    // A slow taker loses words now and then
    take_mode = TAKE_RANDOM;
    take_percent = 45;
    gap_percent = 10;
    wait_words(1500);
    take_mode = TAKE_FULL;
    wait_words(100);
    expect_status_all("slow taker");

    // Stalls while the stream pauses lose nothing
    drop_mode = 0;
    for (int round = 0; round < 6; round++) begin
      take_mode = TAKE_STALL;
      wait_words(2 + round);
      hold_stream = 1;
      wait_core(30);
      take_mode = TAKE_FULL;
      hold_stream = 0;
      wait_words(20);
    end
    gap_percent = 30;
    take_mode = TAKE_RANDOM;
    take_percent = 60;
    wait_words(600);
    expect_status_all("short stalls");
  endtask

  task automatic test_enable();
    longint multiframe;
    take_mode = TAKE_FULL;
    gap_percent = 5;
    bring_up(1, 0, 1);
    wait_words(200);

    // R changes while the port is enabled have no effect
    @(negedge core_clk);
    oh_repeat = 10'd2;
    wait_words(900);
    expect_status_all("R written while enabled");

    // Disable, and the port drops lock without counting a loss
    wait_mid_frame(14);
    set_enable(0);
    wait_words(100);
    expect_status_all("disabled");

    // The far end moves to R = 2, and the port takes it while disabled
    hold_stream = 1;
    wait_core(20);
    new_stream(2, 2, 0, 18);
    hold_stream = 0;
    wait_mid_frame(6);
    set_enable(1);
    wait_lock(2, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked at R = 2");

    // A port enabled again alone takes the new R and does not lock on the old stream
    @(negedge core_clk);
    oh_repeat = 10'd3;
    wait_words(300);
    wait_mid_frame(10);
    set_enable(0);
    wait_words(30);
    set_enable(1);
    multiframe = stream.current_multiframe();
    wait_position(stream.overhead_position(multiframe + 1, 20, 0));
    expect_status_all("wrong R");

    wait_mid_frame(8);
    set_enable(0);
    @(negedge core_clk);
    oh_repeat = 10'd2;
    wait_words(20);
    set_enable(1);
    wait_lock(3, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked again");
  endtask

  task automatic rx_reset_pulse(real length_ns);
    rx_rst_n = 1'b0;
    words_may_be_lost();
    model.reset();
    skip_words = 1 << 30;
    hold_until = $realtime + length_ns + 20.0;
    settle_from = $realtime;
    #(length_ns);
    rx_rst_n = 1'b1;
    settle_from = $realtime;
    skip_words = 7;
    overflow_base = drops;
    blocks_base = blocks_taken;
  endtask

  task automatic test_rx_reset();
    logic [31:0] data;
    bit answered;
    longint multiframe;
    take_mode = TAKE_FULL;
    gap_percent = 5;
    bring_up(1, 0, 2);

    // Counters and fields to clear
    multiframe = stream.current_multiframe() + 1;
    flip_bit(stream.overhead_position(multiframe, 3, 2), 52, 0);
    flip_bit(stream.overhead_position(multiframe, 4, 0), 0, 0);
    flip_bit(stream.overhead_position(multiframe, 4, 0), 1, 0);
    wait_position(stream.overhead_position(multiframe, 8, 0));
    expect_status_all("before the reset");

    // A long reset in mid-traffic, with a read that waits through it
    wait_mid_frame(6);
    @(negedge core_clk);
    fork
      rx_reset_pulse(60.0);
      begin
        wait_core(8);
        status_access(ST_CRC_ERRORS, data, answered);
        if (!answered || data !== 32'h0) begin
          fail($sformatf("read across an rx reset: answered %b, 0x%08h", answered, data));
        end
        status_idle();
      end
    join
    wait_core(100);
    expect_status_all("after a long reset");
    wait_lock(2, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked after a long reset");

    // A read in the first cycle after the reset
    wait_mid_frame(6);
    rx_reset_pulse(12.0);
    @(negedge core_clk);
    status_access(ST_OH_MISSES, data, answered);
    if (!answered || data !== 32'h0) begin
      fail($sformatf("read in the first cycle after an rx reset: answered %b, 0x%08h", answered, data));
    end
    status_idle();
    wait_lock(3, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);

    // A pulse shorter than an rx cycle, between two rising edges
    multiframe = stream.current_multiframe() + 1;
    flip_bit(stream.overhead_position(multiframe, 3, 2), 52, 0);
    wait_position(stream.overhead_position(multiframe, 8, 0));
    wait_mid_frame(6);
    @(posedge rx_clk);
    #0.4;
    rx_reset_pulse(1.1);
    @(negedge core_clk);
    status_access(ST_STATE, data, answered);
    if (!answered || data[1:0] !== 2'b00 || data[6:3] !== 4'h0) begin
      fail($sformatf("read after a short rx reset: answered %b, 0x%08h", answered, data));
    end
    status_idle();
    wait_core(50);
    expect_status_all("after a short reset");
    wait_lock(4, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked after a short reset");
  endtask

  // A core reset drops the partition's port_enable copy, so the rx side sees a disable
  task automatic core_reset_pulse(real length_ns, bit drop_enable);
    core_rst_n = 1'b0;
    words_may_be_lost();
    hold_until = $realtime + length_ns + 40.0;
    settle_from = $realtime;
    if (drop_enable) begin
      port_enable = 1'b0;
    end
    if (model.enabled) begin
      disable_lag = 8;
      may_words = 10;
    end
    #(length_ns);
    core_rst_n = 1'b1;
    settle_from = $realtime;
    blocks_unknown = 1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit answered;
    longint multiframe;
    take_mode = TAKE_FULL;
    gap_percent = 5;
    bring_up(1, 0, 3);
    multiframe = stream.current_multiframe() + 1;
    flip_bit(stream.overhead_position(multiframe, 3, 2), 52, 0);
    flip_bit(stream.overhead_position(multiframe, 7, 2), 53, 0);
    wait_position(stream.overhead_position(multiframe, 8, 0));

    // In mid-traffic, during a status read whose answer is up
    wait_mid_frame(8);
    stat_addr = ST_CRC_ERRORS;
    stat_req = 1'b1;
    while (stat_ack !== 1'b1) begin
      @(negedge core_clk);
    end
    #0.2;
    core_reset_pulse(40.0, 1);
    stat_req = 1'b0;

    // Read in the first cycle after the reset: the rx side kept its counters
    @(negedge core_clk);
    status_access(ST_CRC_ERRORS, data, answered);
    if (!answered || data !== 32'd2) begin
      fail($sformatf("read in the first cycle after a core reset: answered %b, 0x%08h", answered, data));
    end
    status_idle();
    expect_status_all("after a core reset");
    wait_mid_frame(8);
    set_enable(1);
    wait_lock(2, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked after a core reset");

    // port_enable held through the reset, and R written in its first cycle
    wait_mid_frame(8);
    oh_repeat = 10'd5;
    core_reset_pulse(33.0, 0);
    @(negedge core_clk);
    oh_repeat = 10'd1;
    model.repeat_count = 1;
    model.set_enabled(1);
    wait_lock(3, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked after a reset with port_enable held");

    // The core side runs from the seventh edge after the release, so a request held over
    // edges 1 to 6 only is never answered
    wait_mid_frame(8);
    set_enable(0);
    wait_words(20);
    core_reset_probe();
    wait_core(100);
    expect_status_all("after the release probe");
    enable_release_probe();
    wait_lock(4, 4.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
    expect_status_all("locked after the enable probe");
  endtask

  // port_enable is high through a core reset. The core side takes it on the seventh edge after
  // the release, and it then passes a two-flop synchronizer, so the word that the input register
  // takes on the first rx edge after edge 7 still meets a disabled locator. We put block 1 of a
  // frame in that word, so that the frame lock comes one frame later than for a port that runs
  // early.
  task automatic enable_release_probe();
    realtime rx_edge;
    realtime core_edge;
    realtime release_time;
    real lead;
    longint first_block1;
    longint target;
    int gaps;
    int found;

    gap_percent = 0;
    wait_mid_frame(8);
    set_enable(0);
    wait_words(20);
    core_rst_n = 1'b0;
    words_may_be_lost();
    hold_until = $realtime + 300.0;
    settle_from = $realtime;
    port_enable = 1'b1;
    #35;

    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge rx_clk);
    rx_edge = $realtime;

    // Word j after now is driven at rx_edge + (gaps + j + 0.5) periods; find a block 1 word
    // whose rx edge before it falls 0.3 to 0.7 cycles after a core edge
    first_block1 = stream.overhead_position(stream.current_multiframe(), 0, 0);
    while (first_block1 < stream.position() + 8) begin
      first_block1 += stream.frame_blocks();
    end
    target = (first_block1 - stream.position()) / 2;
    found = 0;
    for (gaps = 0; gaps < 25 && !found; gaps++) begin
      lead = rx_edge + real'(gaps + target) * RX_PERIOD_NS - core_edge;
      lead = lead - core_period * real'(int'($floor(lead / core_period)));
      found = lead > 0.3 * core_period && lead < 0.7 * core_period;
    end
    gaps--;
    if (!found) begin
      fail("no release point for the enable probe");
      core_rst_n = 1'b1;
      return;
    end
    gap_request = gaps;
    enable_countdown = int'(target) + 2;

    // Edge 6 is the core edge just before the chosen rx edge, and the release half a cycle
    // before edge 1
    release_time = rx_edge + real'(gaps + target) * RX_PERIOD_NS - lead - 5.5 * core_period;
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    settle_from = $realtime;
    blocks_unknown = 1;

    // One frame after the block 1, the port is still confirming
    wait_position(first_block1 + stream.frame_blocks() + stream.frame_blocks() / 2);
    expect_status_list("after the enable probe", '{ST_STATE});
  endtask

  task automatic core_reset_probe();
    core_rst_n = 1'b0;
    words_may_be_lost();
    hold_until = $realtime + 200.0;
    settle_from = $realtime;
    #35;
    @(negedge core_clk);

    // Release half a cycle before edge 1, and raise stat_req with it
    core_rst_n = 1'b1;
    settle_from = $realtime;
    blocks_unknown = 1;
    stat_addr = ST_STATE;
    stat_req = 1'b1;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    stat_req = 1'b0;
    late_ack_until = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge core_clk);
      if (stat_ack !== 1'b0) begin
        fail("stat_ack answers a request held only while the core side was in reset");
        break;
      end
    end
  endtask

  task automatic test_clock_stop();
    logic [31:0] data;
    bit answered;
    int start;
    take_mode = TAKE_FULL;
    gap_percent = 0;
    bring_up(1, 0, 0);
    wait_words(200);
    expect_status_list("running", '{ST_STATE, ST_GROUP});

    // A read with rx_clk stopped runs into the limit and leaves no answer behind
    wait_mid_frame(10);
    rx_running = 0;
    start = int'(core_cycle);
    status_access(ST_GROUP, data, answered);
    if (answered) begin
      fail("status read answered with rx_clk stopped");
    end
    if (int'(core_cycle) - start < STATUS_LIMIT) begin
      fail($sformatf("status read with rx_clk stopped ended after %0d cycles", int'(core_cycle) - start));
    end
    if (eb_valid !== 1'b0) begin
      fail("buffer not drained with rx_clk stopped");
    end
    wait_core(50);
    rx_running = 1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge core_clk);
      if (stat_ack !== 1'b0) begin
        fail("late answer to a dropped status read");
        break;
      end
    end
    expect_status_all("after the stop");

    // rx_clk stops with the answer up: stat_ack stays high, and the next read never raises
    // stat_req before its limit
    wait_mid_frame(10);
    stat_addr = ST_INSTANCE;
    stat_req = 1'b1;
    while (stat_ack !== 1'b1) begin
      @(negedge core_clk);
    end
    rx_running = 0;
    if (stat_rdata !== model.status(ST_INSTANCE, 1, 0, 0)) begin
      fail($sformatf("stat_rdata 0x%08h before the stop", stat_rdata));
    end
    stat_req = 1'b0;
    fork
      begin
        status_access(ST_GROUP, data, answered);
      end
      begin
        for (int cycle = 0; cycle < STATUS_LIMIT + 4; cycle++) begin
          @(negedge core_clk);
          if (stat_req !== 1'b0 || stat_ack !== 1'b1) begin
            fail($sformatf("with rx_clk stopped: stat_req %b stat_ack %b", stat_req, stat_ack));
            break;
          end
        end
      end
    join
    if (answered) begin
      fail("status read answered while stat_ack was stuck high");
    end
    rx_running = 1;
    status_idle(30);
    expect_status_all("after the stuck answer");

    // An rx reset while rx_clk is stopped holds the core side at once
    wait_mid_frame(10);
    rx_running = 0;
    wait_core(10);
    rx_reset_pulse(20.0);
    wait_core(3);
    if (eb_valid !== 1'b0 || port_locked !== 1'b0) begin
      fail($sformatf("rx reset with rx_clk stopped: eb_valid %b port_locked %b", eb_valid, port_locked));
    end
    wait_core(100);
    rx_running = 1;
    settle_from = $realtime;
    wait_core(60);
    expect_status_all("after an rx reset with rx_clk stopped");
    wait_lock(2, 3.0 * real'(stream.multiframe_blocks()) * RX_PERIOD_NS / 2.0);
  endtask

  // Frame lock at R = 1023, seen through the status port
  task automatic test_long_repeat();
    take_mode = TAKE_FULL;
    gap_percent = 0;
    oh_repeat = 10'd1023;
    new_stream(1, 1023, 0, 0);
    stream.source.position = 4 * stream.multiframe_blocks() + 3 * stream.frame_blocks() / 2;
    model = new();
    model.repeat_count = 1023;
    #30;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    skip_words = 8;
    wait_core(40);
    set_enable(1);
    wait_position(stream.overhead_position(4, 3, 1));
    expect_status_all("R = 1023");
  endtask

  // Watchdog
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    model = new();
    case (test_name)
      "long_repeat": watchdog_ns = 600000.0;
      "multiframe_search": watchdog_ns = 300000.0;
      default: watchdog_ns = 100000.0;
    endcase
    $display("test %s, core period %0.3f ns", test_name, core_period);
    #0.1;
    case (test_name)
      "traffic": test_traffic();
      "odd_words": test_odd_words();
      "crc": test_crc();
      "lock_loss": test_lock_loss();
      "multiframe_search": test_multiframe_search();
      "calendar": test_calendar();
      "back_pressure": test_back_pressure();
      "enable": test_enable();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "clock_stop": test_clock_stop();
      "long_repeat": test_long_repeat();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
