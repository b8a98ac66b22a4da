// Self-checking testbench of gbx_top
module gbx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gbx_model_pkg::*;
  import gbx_bench_pkg::*;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] OH_REPEAT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GROUP = 12'h00C;
  localparam logic [11:0] INSTANCE = 12'h010;
  localparam logic [11:0] ALIGN_LOSS = 12'h014;
  localparam logic [11:0] PHY_MAP0 = 12'h020;
  localparam logic [11:0] CAL0_A0 = 12'h040;
  localparam logic [11:0] CAL0_B0 = 12'h068;
  localparam logic [11:0] CAL1_A0 = 12'h090;
  localparam logic [11:0] CAL1_B0 = 12'h0B8;
  localparam logic [11:0] PARITY_ERR0 = 12'h0E0;

  // Partition status addresses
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

  // Elastic buffer depth that the top gives every partition
  localparam int EB_DEPTH = 14;

  localparam real RX_PERIOD_NS = 2.56;
  localparam real APB_PERIOD_NS = 10.0;

  // Device ports
  logic [3:0]       rx_clk = '0;
  logic [3:0]       rx_rst_n = '0;
  logic [131:0]     pcs_data [4];
  logic [3:0]       pcs_valid = '0;
  logic [131:0]     out0_data;
  logic             out0_valid;
  logic             out0_frame_start;
  logic [131:0]     out1_data;
  logic             out1_valid;
  logic             out1_frame_start;
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             apb_clk = 1'b0;
  logic             apb_rst_n = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic [24:0]      scan_out;
  logic             test_mode = 1'b0;
  logic             test_clock_on = 1'b0;
  logic             test_clk;

  // In test mode the APB clock doubles as test_clk, so that the APB master needs no change
  assign test_clk = apb_clk & test_clock_on;

  gbx_top dut (
    .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
    .rx_rst_n_0(rx_rst_n[0]), .rx_rst_n_1(rx_rst_n[1]), .rx_rst_n_2(rx_rst_n[2]), .rx_rst_n_3(rx_rst_n[3]),
    .pcs0_data(pcs_data[0]), .pcs0_valid(pcs_valid[0]),
    .pcs1_data(pcs_data[1]), .pcs1_valid(pcs_valid[1]),
    .pcs2_data(pcs_data[2]), .pcs2_valid(pcs_valid[2]),
    .pcs3_data(pcs_data[3]), .pcs3_valid(pcs_valid[3]),
    .out0_data(out0_data), .out0_valid(out0_valid), .out0_frame_start(out0_frame_start),
    .out1_data(out1_data), .out1_valid(out1_valid), .out1_frame_start(out1_frame_start),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_clk(test_clk), .test_mode(test_mode), .scan_en(1'b0), .scan_in(25'd0), .scan_out(scan_out)
  );

  // Run state
  string test_name = "traffic";
  real core_period = 1.0;
  int failures = 0;
  longint core_cycle = 0;
  gbx_instance_source source [4];
  gbx_gearbox_model model;
  int model_failures_seen = 0;

  // Failure report
  function automatic void fail(string message);
    failures++;
    if (failures <= 12) begin
      $display("[%0t] FAIL %s", $time, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
    end
  endfunction

  task automatic finish_test();
    // Printed whatever came before, so that a schedule fault is never hidden by the words it spoils
    if (pin_violations != 0) begin
      failures++;
      $display("FAIL %0d store pin violations, first: %s", pin_violations, pin_message);
    end
    if (macros_reading_in(0) > 8 || macros_reading_in(1) > 8) begin
      failures++;
      $display("FAIL read phases split %0d/%0d over the macros", macros_reading_in(0), macros_reading_in(1));
    end
    $display("summary: %0d words checked, %0d overhead words, %0d alignment starts, %0d unpredicted words, %0d pin reads, %0d pin writes",
             model.words_checked, model.overhead_words, model.starts, model.relaxed_words, pin_reads, pin_writes);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  // Clocks
  bit [3:0] rx_running = '1;
  real rx_period [4] = '{default: RX_PERIOD_NS};
  real rx_phase [4] = '{0.0, 0.9, 1.7, 2.3};
  int gap_request [4] = '{default: 0};
  int word_budget [4] = '{default: -1};

  bit core_running = 1;

  initial begin
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Edges come from an exact running sum so that ppm offsets hold over the run
  task automatic run_rx_clock(int port);
    real edge_time;
    real delay;
    edge_time = rx_phase[port];
    forever begin
      delay = edge_time - $realtime;
      #(delay > 0.0 ? delay : 0.0);
      if (rx_running[port]) begin
        rx_clk[port] = 1'b1;
      end
      edge_time += rx_period[port] / 2.0;
      delay = edge_time - $realtime;
      #(delay > 0.0 ? delay : 0.0);
      rx_clk[port] = 1'b0;
      if (!rx_running[port]) begin
        source[port].position += 2;
      end else if (gap_request[port] > 0 || word_budget[port] == 0) begin
        if (gap_request[port] > 0) begin
          gap_request[port]--;
        end
        pcs_valid[port] = 1'b0;
        pcs_data[port] = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        if (word_budget[port] > 0) begin
          word_budget[port]--;
        end
        pcs_valid[port] = 1'b1;
        pcs_data[port] = source[port].next_word();
        note_multiframe_start(port, source[port].position - 2);
      end
      edge_time += rx_period[port] / 2.0;
    end
  endtask

  function automatic void set_ppm(int port, real ppm);
    rx_period[port] = RX_PERIOD_NS / (1.0 + ppm * 1.0e-6);
  endfunction

  // Arrival of every multiframe start on every port, keyed by 4 * multiframe + port. The
  // second block of a word is taken to arrive half an rx period after the first.
  real start_time [longint];

  function automatic void note_multiframe_start(int port, longint first);
    longint multiframe_blocks;
    multiframe_blocks = source[port].multiframe_blocks();
    for (longint k = first; k < first + 2; k++) begin
      if (k >= 0 && k % multiframe_blocks == 0) begin
        start_time[4 * (k / multiframe_blocks) + port] = $realtime + real'(k - first) * rx_period[port] / 2.0;
      end
    end
  endfunction

  // Time between the earliest and the latest port at a multiframe start that all have sent
  function automatic real skew_at(longint multiframe);
    real earliest;
    real latest;
    earliest = 1.0e12;
    latest = -1.0e12;
    for (int port = 0; port < 4; port++) begin
      if (!start_time.exists(4 * multiframe + port)) begin
        return -1.0;
      end
      earliest = start_time[4 * multiframe + port] < earliest ? start_time[4 * multiframe + port] : earliest;
      latest = start_time[4 * multiframe + port] > latest ? start_time[4 * multiframe + port] : latest;
    end
    return latest - earliest;
  endfunction

  // Output monitor
  bit monitor_on = 0;
  bit x_checks_on = 0;
  longint valid_words = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  longint longest_gap = 0;
  longint window_cycles = 0;
  longint counted_words = 0;

  always @(negedge core_clk) begin
    word_t words [2];
    bit frame_starts [2];
    core_cycle++;

    if (x_checks_on && $isunknown({out0_valid, out1_valid, out0_frame_start, out1_frame_start, apb_pready, apb_pslverr})) begin
      fail($sformatf("unknown control output: valid %b%b frame_start %b%b pready %b pslverr %b", out0_valid, out1_valid,
                     out0_frame_start, out1_frame_start, apb_pready, apb_pslverr));
    end

    if (monitor_on) begin
      if (out0_valid !== out1_valid) begin
        fail($sformatf("out0_valid %b and out1_valid %b differ", out0_valid, out1_valid));
      end
      if ((out0_frame_start === 1'b1 && out0_valid !== 1'b1) || (out1_frame_start === 1'b1 && out1_valid !== 1'b1)) begin
        fail("frame_start without valid");
      end

      if (out0_valid === 1'b1) begin
        words[0] = out0_data;
        words[1] = out1_data;
        frame_starts[0] = out0_frame_start;
        frame_starts[1] = out1_frame_start;
        model.check(words, frame_starts);
        if (model.failures != model_failures_seen) begin
          model_failures_seen = model.failures;
          fail(model.last_failure);
        end
        valid_words++;
        if (first_word_cycle < 0) begin
          first_word_cycle = core_cycle;
        end
        if (core_cycle < first_word_cycle + window_cycles) begin
          counted_words++;
        end
        if (last_word_cycle >= 0 && core_cycle - last_word_cycle > longest_gap) begin
          longest_gap = core_cycle - last_word_cycle;
        end
        last_word_cycle = core_cycle;
      end
    end
  end

  // Read data and error are 0 outside the last cycle of a transfer
  bit apb_idle_reported = 0;

  always @(negedge apb_clk) begin
    if (x_checks_on && apb_pready !== 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata !== '0) && !apb_idle_reported) begin
      apb_idle_reported = 1;
      fail($sformatf("apb_pslverr %b, apb_prdata %h outside the ready cycle", apb_pslverr, apb_prdata));
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output int access_cycles, output bit aborted);
    aborted = 0;
    error = 0;
    read_data = '0;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    access_cycles = 0;
    forever begin
      @(negedge apb_clk or negedge apb_rst_n);
      if (apb_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      access_cycles++;
      if (apb_pready === 1'b1) begin
        break;
      end
      if (access_cycles > 40) begin
        fail($sformatf("APB access to 0x%03h hangs", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!aborted && write == 0 && error == 0 && $isunknown(read_data)) begin
      fail($sformatf("APB read of 0x%03h returns unknown bits %h", address, read_data));
    end
    if (!aborted) begin
      @(posedge apb_clk);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int access_cycles;
    bit aborted;
    // Under traffic the new value may reach the outputs before the write completes
    if (model.register_window) begin
      model.registers.write(address, data);
    end
    apb_access(1, address, data, ignored, error, access_cycles, aborted);
    if (error) begin
      fail($sformatf("APB write of 0x%03h ends with pslverr", address));
    end else begin
      model.registers.write(address, data);
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    int access_cycles;
    bit aborted;
    apb_access(0, address, 0, data, error, access_cycles, aborted);
    if (error) begin
      fail($sformatf("APB read of 0x%03h ends with pslverr", address));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, int max_access_cycles = 200);
    logic [31:0] data;
    bit error;
    int access_cycles;
    bit aborted;
    apb_access(write, address, 32'h0BAD_F00D, data, error, access_cycles, aborted);
    if (!error) begin
      fail($sformatf("APB %s of 0x%03h ends without pslverr", write ? "write" : "read", address));
    end
    if (access_cycles > max_access_cycles) begin
      fail($sformatf("APB access to 0x%03h took %0d cycles, expected at most %0d", address, access_cycles,
                     max_access_cycles));
    end
  endtask

  function automatic logic [11:0] status_address(int port, int index);
    return 12'h400 + 12'(port * 12'h100) + 12'(index * 4);
  endfunction

  task automatic status_read(int port, int index, output logic [31:0] data);
    apb_read(status_address(port, index), data);
  endtask

  task automatic expect_status(int port, int index, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    status_read(port, index, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("port %0d status 0x%02h: got 0x%08h, expected 0x%08h (mask 0x%08h)", port, index, data,
                     expected, mask));
    end
  endtask

  // Stimulus set-up
  function automatic longint newest_position();
    longint newest;
    newest = 0;
    for (int port = 0; port < 4; port++) begin
      if (source[port].position > newest) begin
        newest = source[port].position;
      end
    end
    return newest;
  endfunction

  function automatic longint oldest_position();
    longint oldest;
    oldest = source[0].position;
    for (int port = 1; port < 4; port++) begin
      if (source[port].position < oldest) begin
        oldest = source[port].position;
      end
    end
    return oldest;
  endfunction

  // Port p lags port 0 by skew[p] ns, and port 0 reaches a multiframe start at first_start_ns.
  // A port in the odd mask is shifted by one block, so its overhead block 1 comes second in
  // the PCS word.
  task automatic build_sources(real skew [4], real first_start_ns, bit [3:0] odd = 4'b0000);
    longint multiframe;
    longint lag;
    for (int port = 0; port < 4; port++) begin
      source[port] = new(port, 0);
      multiframe = source[port].multiframe_blocks();
      lag = longint'((first_start_ns + skew[port] - rx_phase[port]) / rx_period[port]) * 2;
      source[port].position = multiframe - lag - longint'(odd[port]);
      pcs_data[port] = '0;
    end
    model = new(source);
  endtask

  function automatic real time_to_start(int port);
    longint target;
    target = source[port].next_multiframe_start(source[port].position);
    return real'(target - source[port].position) / 2.0 * rx_period[port];
  endfunction

  // Wait until the ports in the mask are lead_ns or a little more before their next multiframe start
  task automatic wait_before_start(bit [3:0] mask, real lead_ns);
    real nearest;
    for (int tries = 0; tries < 20000; tries++) begin
      nearest = 1.0e9;
      for (int port = 0; port < 4; port++) begin
        if (mask[port] && time_to_start(port) < nearest) begin
          nearest = time_to_start(port);
        end
      end
      if (nearest >= lead_ns && nearest < lead_ns + 40.0) begin
        return;
      end
      wait_core(4);
    end
    fail("no multiframe start to wait for");
  endtask

  // 100G calendars mirror the 50G ones: slot 2k from port 2j, slot 2k+1 from port 2j+1
  function automatic logic [31:0] calendar_word(int output_index, bit calendar_b, int word_index);
    gbx_instance_source even;
    gbx_instance_source odd;
    even = source[2 * output_index];
    odd = source[2 * output_index + 1];
    if (calendar_b) begin
      return {odd.calendar_b[word_index], even.calendar_b[word_index]};
    end
    return {odd.calendar_a[word_index], even.calendar_a[word_index]};
  endfunction

  task automatic program_overhead(bit full);
    apb_write(GROUP, {12'h0, source[0].group_number});
    apb_write(INSTANCE, 32'h0000_2120);
    for (int k = 0; k < (full ? 8 : 1); k++) begin
      apb_write(PHY_MAP0 + 12'(4 * k), source[0].phy_map[32 * k +: 32] ^ 32'h00FF_0000);
    end
    for (int k = 0; k < (full ? 10 : 1); k++) begin
      apb_write(CAL0_A0 + 12'(4 * k), calendar_word(0, 0, k));
      apb_write(CAL0_B0 + 12'(4 * k), calendar_word(0, 1, k));
      apb_write(CAL1_A0 + 12'(4 * k), calendar_word(1, 0, k));
      apb_write(CAL1_B0 + 12'(4 * k), calendar_word(1, 1, k));
    end
  endtask

  task automatic wait_position(longint position);
    while (model.next_position <= position) begin
      wait_core(8);
    end
  endtask

  function automatic longint frame_position(longint frame);
    return frame * 8 * source[0].period();
  endfunction

  task automatic wait_aligned(int start_count, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (model.starts < start_count && $realtime < deadline) begin
      wait_core(16);
    end
    if (model.starts < start_count) begin
      fail($sformatf("no alignment start within %0.0f ns (%0d starts, %0d words seen)", timeout_ns, model.starts,
                     valid_words));
    end
  endtask

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Resets, repeat count, enable in time for the first multiframe start, overhead registers
  task automatic bring_up(bit full, bit enable = 1, bit reset_values = 0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = '0;
    #40;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    x_checks_on = 1;
    pin_checks_on = 1;
    monitor_on = 1;
    if (reset_values) begin
      check_reset_values();
    end
    apb_write(OH_REPEAT, 1);
    if (enable) begin
      apb_write(CTRL, 32'hF);
    end
    program_overhead(full);
  endtask

  // Status of a healthy locked port
  function automatic logic [31:0] locked_state(int port, longint frame);
    gbx_instance_source s;
    s = source[port];
    return {25'd0, s.remote_fault, s.acknowledge_bit(frame), s.request_bit(frame), s.calendar_bit(frame), 3'b111};
  endfunction

  task automatic check_port_fields(int port, bit full = 0);
    expect_status(port, ST_GROUP, {12'h0, source[port].group_number});
    expect_status(port, ST_INSTANCE, {24'h0, source[port].instance_number});
    if (full) begin
      for (int k = 0; k < 8; k++) begin
        expect_status(port, ST_PHY_MAP + k, source[port].phy_map[32 * k +: 32]);
      end
      for (int k = 0; k < 5; k++) begin
        expect_status(port, ST_CAL_A + k, {source[port].calendar_a[2 * k + 1], source[port].calendar_a[2 * k]});
        expect_status(port, ST_CAL_B + k, {source[port].calendar_b[2 * k + 1], source[port].calendar_b[2 * k]});
      end
    end else begin
      expect_status(port, ST_CAL_A, {source[port].calendar_a[1], source[port].calendar_a[0]});
      expect_status(port, ST_CAL_B + 4, {source[port].calendar_b[9], source[port].calendar_b[8]});
      expect_status(port, ST_PHY_MAP + 7, source[port].phy_map[255:224]);
    end
  endtask

  // Every defined status address of a port that has not locked since its rx reset
  task automatic check_port_reset_values(int port);
    for (int index = 0; index <= ST_BLOCKS; index++) begin
      if (index != 6'h15 && index != 6'h16 && index != 6'h17 && index != 6'h1D && index != 6'h1E
          && index != 6'h1F) begin
        expect_status(port, index, 0);
      end
    end
  endtask

  // Each RW register with all bits set and then cleared, with the ports disabled
  task automatic walk_registers();
    logic [11:0] address;
    logic [31:0] mask;
    apb_write(CTRL, 32'hFFFF_FFF0);
    expect_read(CTRL, 0);
    for (int index = 1; index < 56; index++) begin
      address = 12'(4 * index);
      case (index)
        1: mask = 32'h0000_03FF;
        3: mask = 32'h000F_FFFF;
        4: mask = 32'h0000_FFFF;
        2, 5, 6, 7: mask = 32'h0;
        default: mask = 32'hFFFF_FFFF;
      endcase
      if (mask != 0) begin
        apb_write(address, 32'hFFFF_FFFF);
        expect_read(address, mask);
        apb_write(address, 32'h0);
        expect_read(address, index == 1 ? 32'h1 : 32'h0);
      end
    end
  endtask

  task automatic check_port_counters(int port);
    expect_status(port, ST_CRC_ERRORS, 0);
    expect_status(port, ST_LOCK_LOSSES, 0);
    expect_status(port, ST_OH_MISSES, 0);
    expect_status(port, ST_OMF_ERRORS, 0);
    expect_status(port, ST_EB_OVERFLOW, 0);
  endtask

  // Outputs must keep up with the ports once aligned
  task automatic check_rate(longint words, longint cycles);
    real rate;
    rate = real'(words) / real'(cycles);
    if (rate < 0.75) begin
      fail($sformatf("output rate %0.3f words per cycle over %0d cycles", rate, cycles));
    end
  endtask

  task automatic run_traffic(real duration_ns);
    longint words_before;
    longint cycle_before;
    words_before = valid_words;
    cycle_before = core_cycle;
    #(duration_ns);
    check_rate(valid_words - words_before, core_cycle - cycle_before);
  endtask

  // Tests
  task automatic check_reset_values();
    expect_read(CTRL, 0);
    expect_read(OH_REPEAT, 32'h3FF);
    expect_read(STATUS, 0);
    expect_read(GROUP, 0);
    expect_read(INSTANCE, 0);
    expect_read(ALIGN_LOSS, 0);
    for (int k = 0; k < 8; k++) begin
      expect_read(PHY_MAP0 + 12'(4 * k), 0);
      expect_read(PARITY_ERR0 + 12'(4 * k), 0);
    end
    for (int k = 0; k < 40; k++) begin
      expect_read(CAL0_A0 + 12'(4 * k), 0);
    end
  endtask

  task automatic test_traffic();
    real skew [4] = '{0.0, 137.3, 291.7, 48.1};
    logic [31:0] data;
    logic [31:0] blocks_before;
    set_ppm(0, 20.0);
    set_ppm(1, -30.0);
    set_ppm(2, 45.0);
    set_ppm(3, -10.0);
    build_sources(skew, 5200.0);
    source[2].remote_fault = 1;
    source[3].remote_fault = 1;
    bring_up(1, 1, 1);
    wait_aligned(1, 14000.0);
    expect_read(STATUS, 32'h1F);

    // Bubbles of one to three words on every port
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < 4; port++) begin
        gap_request[port] = 1 + (round + port) % 3;
      end
      #170;
    end
    run_traffic(500.0);

    // Register file
    expect_read(CTRL, 32'hF);
    expect_read(OH_REPEAT, 1);
    expect_read(GROUP, {12'h0, source[0].group_number});
    expect_read(INSTANCE, 32'h2120);
    expect_read(PHY_MAP0 + 12'h01C, source[0].phy_map[255:224] ^ 32'h00FF_0000);
    expect_read(CAL0_A0 + 12'h024, calendar_word(0, 0, 9));
    expect_read(CAL1_B0, calendar_word(1, 1, 0));
    expect_read(ALIGN_LOSS, 0);
    for (int bank = 0; bank < 8; bank++) begin
      expect_read(PARITY_ERR0 + 12'(4 * bank), 0);
    end
    expect_error(0, 12'h018);
    expect_error(1, 12'h01C);
    expect_error(0, 12'h100);
    expect_error(1, 12'h3FC);
    expect_error(0, 12'h800);
    expect_error(0, 12'h00E);
    expect_error(1, 12'h005);

    // Read-only registers ignore writes
    model.open_register_window();
    apb_write(STATUS, 32'h0);
    apb_write(ALIGN_LOSS, 32'hFFFF);
    apb_write(PARITY_ERR0 + 12'h8, 32'h55);
    apb_write(status_address(2, ST_GROUP), 32'h1);
    expect_read(STATUS, 32'h1F);
    expect_read(ALIGN_LOSS, 0);
    expect_read(PARITY_ERR0 + 12'h8, 0);

    // Back-to-back writes to one register
    apb_write(PHY_MAP0 + 12'h10, 32'h1111_2222);
    apb_write(PHY_MAP0 + 12'h10, 32'h3333_4444);
    expect_read(PHY_MAP0 + 12'h10, 32'h3333_4444);
    run_traffic(400.0);
    model.close_register_window();

    // Extracted overhead and counters of every port
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, 0));
      check_port_fields(port, 1);
      check_port_counters(port);
      expect_status(port, 6'h3F, 0);
    end
    status_read(1, ST_BLOCKS, blocks_before);
    run_traffic(300.0);
    status_read(1, ST_BLOCKS, data);
    if (data - blocks_before < 200 || data - blocks_before > 800) begin
      fail($sformatf("port 1 data block count moved by %0d over about 500 ns", data - blocks_before));
    end

    // Overhead registers changed under traffic
    model.open_register_window();
    apb_write(GROUP, 32'h0_1111);
    apb_write(GROUP, 32'h0_7E5A1);
    apb_write(INSTANCE, 32'h0000_3322);
    apb_write(CAL1_A0 + 12'h010, 32'hBEEF_0042);
    run_traffic(600.0);
    model.close_register_window();
    run_traffic(1500.0);

    // Port 1 disabled while aligned: outputs go idle, the port counts no lock loss
    model.allow_restart(newest_position());
    apb_write(CTRL, 32'hD);
    #300;
    expect_read(STATUS, 32'h0D);
    expect_read(ALIGN_LOSS, 1);
    expect_status(1, ST_STATE, 32'h0, 32'h7);
    expect_status(1, ST_LOCK_LOSSES, 0);
    if (core_cycle - last_word_cycle < 300) begin
      fail("outputs still running with port 1 disabled");
    end

    // R changed with every port disabled, after every register has been walked
    apb_write(CTRL, 32'h0);
    walk_registers();
    program_overhead(1);
    apb_write(OH_REPEAT, 2);
    for (int port = 0; port < 4; port++) begin
      source[port].repeat_count = 2;
    end
    model.allow_restart(newest_position());
    wait_before_start(4'b1111, 700.0);
    apb_write(CTRL, 32'hF);
    wait_aligned(model.starts + 1, 24000.0);
    run_traffic(1500.0);
    expect_read(STATUS, 32'h1F);
    expect_read(ALIGN_LOSS, 1);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, 0));
      check_port_counters(port);
    end
  endtask

  task automatic test_workload();
    real skew [4] = '{0.0, 150.0, 300.0, 75.0};
    longint start_cycle;
    longint periods;
    longint blocks;
    longint figure;
    build_sources(skew, 1200.0);
    bring_up(0);
    wait_aligned(1, 14000.0);

    // Whole 64-cycle periods from the first output word. The first word's latency and the
    // bursts at either end are worth up to about 30 blocks, so we measure 2400 periods
    // (153,600 cycles) to keep them well clear of the rounding.
    periods = 2400;
    void'($value$plusargs("periods=%d", periods));
    window_cycles = 64 * periods;
    while (first_word_cycle < 0) begin
      wait_core(16);
    end
    start_cycle = first_word_cycle;
    while (core_cycle < start_cycle + window_cycles + 2) begin
      wait_core(64);
    end
    blocks = 4 * counted_words;
    figure = (blocks * 1000 + 32 * periods) / (64 * periods);
    $display("FIGURE blocks_per_kcycle %0d", figure);
    $display("workload: %0d blocks in %0d periods of 64 cycles", blocks, periods);
    if (figure < 3125) begin
      fail($sformatf("throughput %0d blocks per 1000 cycles, below 3125", figure));
    end
  endtask

  // Data positions below position k
  function automatic longint data_below(longint k);
    return k - (k + source[0].period() - 1) / source[0].period();
  endfunction

  // The closing reads take about 500 core cycles, so the sustained part stops here to end the
  // run below 48,000.
  localparam longint SKEW_END_CYCLE = 47300;

  // Sustained traffic from an alignment with 300 ns between the earliest and the latest port
  task automatic test_skew(real ppm [4], real skew [4], bit [3:0] odd = 4'b0000);
    real aligned_skew;
    longint aligned_cycle;
    longint steps;
    longint target;
    longint overdue;
    longint lost;
    longint last_multiframe;
    for (int port = 0; port < 4; port++) begin
      set_ppm(port, ppm[port]);
    end
    build_sources(skew, 1200.0, odd);
    bring_up(0);
    wait_aligned(1, 16000.0);
    aligned_cycle = core_cycle;
    aligned_skew = skew_at(model.align_multiframe);
    $display("skew: aligned on multiframe %0d at cycle %0d with %0.2f ns between the earliest and the latest port",
             model.align_multiframe, aligned_cycle, aligned_skew);
    if (aligned_skew < 300.0 || aligned_skew > 305.0) begin
      fail($sformatf("skew at alignment %0.2f ns, expected 300 to 305 ns", aligned_skew));
    end

    // Sustained part in even steps of at most 4000 cycles
    steps = (SKEW_END_CYCLE - core_cycle + 3999) / 4000;
    for (longint step = steps; step > 0; step--) begin
      run_traffic(real'(SKEW_END_CYCLE - core_cycle) / real'(step) * core_period);
    end

    // Every block that all ports had sent by now must leave in order
    target = oldest_position() - 2;
    for (int tries = 0; tries < 100 && model.next_position <= target; tries++) begin
      wait_core(4);
    end
    overdue = model.next_position > target ? 0 : data_below(target + 1) - data_below(model.next_position);
    lost = model.blocks_missed + 4 * overdue;
    last_multiframe = source[0].frame_of(oldest_position()) / MULTIFRAME_FRAMES;
    $display("skew: %0d blocks checked over %0d cycles from alignment, %0d lost, %0d words per output, longest gap %0d cycles",
             model.blocks_checked, core_cycle - aligned_cycle, lost, valid_words, longest_gap);
    $display("skew: %0.2f ns between the earliest and the latest port at multiframe %0d", skew_at(last_multiframe),
             last_multiframe);
    if (lost != 0) begin
      fail($sformatf("%0d blocks lost (%0d out of place, %0d positions overdue)", lost, model.blocks_missed, overdue));
    end

    expect_read(ALIGN_LOSS, 0);
    expect_read(STATUS, 32'h1F);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_EB_OVERFLOW, 0);
    end
  endtask

  // Every rx clock 20% fast for a while, which no PHY does, so that each window takes a word
  // nearly every other cycle across several wraps of its ring. The reader falls behind by about
  // 0.1 block per ns meanwhile, well inside the ring.
  task automatic full_take_rate(real duration_ns);
    real periods_before [4];
    periods_before = rx_period;
    for (int port = 0; port < 4; port++) begin
      rx_period[port] = 2.05;
    end
    #(duration_ns);
    rx_period = periods_before;
    run_traffic(3000.0);
    expect_read(ALIGN_LOSS, 0);
    expect_read(STATUS, 32'h1F);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_EB_OVERFLOW, 0);
    end
  endtask

  // The latest port pauses word by word, so the reader waits for it while the earliest port
  // runs on. Every word up to the drop must be right, and the drop must come once the earliest
  // port is a ring ahead. The skew is then beyond the limit, so nothing may follow.
  task automatic hold_reader_until_drop(int late_port, int first_gap);
    logic [31:0] data;
    int steps;
    longint lead;
    gap_request[late_port] = first_gap;
    #500;
    expect_read(STATUS, 32'h1F);
    for (steps = 0; steps < 120; steps++) begin
      gap_request[late_port] = 1;
      #20;
      apb_read(STATUS, data);
      if (!data[4]) begin
        break;
      end
    end
    // 480 data blocks span 528 stream positions at R = 1, less what the late port has in flight
    lead = newest_position() - oldest_position();
    $display("hold: alignment dropped after %0d single-word pauses, the ports %0d blocks apart", steps, lead);
    if (steps == 120) begin
      fail("no alignment drop with the latest port a ring behind");
    end else if (lead < 500 || lead > 536) begin
      fail($sformatf("alignment dropped with the ports %0d blocks apart, expected 500 to 536", lead));
    end
    expect_read(ALIGN_LOSS, 1);
    expect_read(STATUS, 32'h0F);
    #3000;
    expect_status(late_port, ST_EB_OVERFLOW, 0);
  endtask

  // After a disturbance whose output words are undefined until the alignment drops, we
  // only take the model back to strict checking once it has followed a fresh start for a
  // few thousand words.
  task automatic undefined_until_realigned(longint floor_position, real timeout_ns);
    realtime deadline;
    int starts_before;
    starts_before = model.starts;
    model.relaxed = 1;
    model.allow_restart(floor_position);
    deadline = $realtime + timeout_ns;
    while (!(model.synced && model.starts > starts_before && model.synced_words > 2000) && $realtime < deadline) begin
      wait_core(64);
    end
    model.relaxed = 0;
    if (!model.synced || model.starts == starts_before) begin
      fail($sformatf("no realignment within %0.0f ns", timeout_ns));
    end
  endtask

  // A port that leaves reset or disable well ahead of its next multiframe start has frame lock
  // before that start and multiframe lock at the start after it, on the second OMF fall.
  function automatic longint relock_multiframe(int port);
    return source[port].next_multiframe_start(source[port].position) / source[port].multiframe_blocks() + 1;
  endfunction

  task automatic expect_alignment_at(string what, longint earliest, longint latest);
    if (model.align_multiframe < earliest || model.align_multiframe > latest) begin
      fail($sformatf("%s: aligned on multiframe %0d, expected %0d to %0d", what, model.align_multiframe, earliest,
                     latest));
    end
  endtask

  // Reset one port in mid-traffic, then wait for the realignment
  task automatic realign_after(real timeout_ns);
    wait_aligned(model.starts + 1, timeout_ns);
    run_traffic(800.0);
  endtask

  // Port 2 starts last and port 0 first. The last lock rise comes with the relocked port's own
  // multiframe start, after which the ports ahead of it start only a multiframe later, so one
  // timeout is expected before the alignment on the next multiframe. Port 0 leads, and its lock
  // reaches the aligner a few cycles before its start word does, so it aligns at once.
  task automatic test_rx_reset();
    real skew [4] = '{0.0, 60.0, 200.0, 20.0};
    logic [31:0] data;
    longint relock;
    build_sources(skew, 1200.0);
    bring_up(0);
    wait_aligned(1, 14000.0);
    run_traffic(800.0);

    // Port 0, plain reset, status read in the first cycle after it. Block 1 of the frame before
    // its first OMF fall is missing, so that fall does not count and the lock comes a
    // multiframe later.
    wait_before_start(4'b0001, 800.0);
    model.allow_restart(source[0].position);
    rx_rst_n[0] = 1'b0;
    #40;
    @(posedge apb_clk);
    rx_rst_n[0] = 1'b1;
    relock = relock_multiframe(0);
    source[0].missing_oh_frame[(relock - 1) * MULTIFRAME_FRAMES - 1] = 1;
    expect_status(0, ST_STATE, 32'h0, 32'h3);
    expect_status(0, ST_LOCK_LOSSES, 0);
    realign_after(18000.0);
    expect_alignment_at("rx reset of port 0", relock + 1, relock + 1);

    // Port 1, a pulse shorter than two rx cycles; port 2 starts before the timeout
    wait_before_start(4'b0010, 800.0);
    model.allow_restart(source[1].position);
    @(posedge apb_clk);
    #3;
    rx_rst_n[1] = 1'b0;
    #3.5;
    rx_rst_n[1] = 1'b1;
    relock = relock_multiframe(1);
    expect_status(1, ST_STATE, 32'h0, 32'h3);

    // Block 1 of frame 2 goes missing in the first locked multiframe. Its calendar slot stays at
    // the reset value until frame 2 of the next multiframe, while slot 3 is taken at once.
    source[1].missing_oh_frame[relock * MULTIFRAME_FRAMES + 2] = 1;
    while (source[1].position < frame_position(relock * MULTIFRAME_FRAMES + 4)) begin
      wait_core(8);
    end
    expect_status(1, ST_STATE, 32'h7, 32'h7);
    expect_status(1, ST_CAL_A + 1, {source[1].calendar_a[3], 16'h0});
    realign_after(14000.0);
    expect_alignment_at("rx reset of port 1", relock + 1, relock + 1);

    // Port 2, reset asserted and released while its clock is stopped; the clock comes back
    // within the status read's 256-cycle limit. It starts last, so it waits alone for a timeout.
    wait_before_start(4'b0100, 900.0);
    model.allow_restart(source[2].position);
    rx_running[2] = 0;
    #20;
    rx_rst_n[2] = 1'b0;
    #30;
    @(posedge apb_clk);
    rx_rst_n[2] = 1'b1;
    relock = relock_multiframe(2);
    fork
      expect_status(2, ST_STATE, 32'h0, 32'h3);
      begin
        #120;
        rx_running[2] = 1;
      end
    join
    expect_status(2, ST_CRC_ERRORS, 0);
    realign_after(14000.0);
    expect_alignment_at("rx reset of port 2", relock + 1, relock + 1);

    // Port 3, plain reset. Block 1 of the frame that would give multiframe lock is missing, so
    // the lock comes two multiframes later.
    wait_before_start(4'b1000, 800.0);
    model.allow_restart(source[3].position);
    rx_rst_n[3] = 1'b0;
    #25;
    @(posedge apb_clk);
    rx_rst_n[3] = 1'b1;
    relock = relock_multiframe(3);
    source[3].missing_oh_frame[relock * MULTIFRAME_FRAMES] = 1;
    expect_status(3, ST_LOCK_LOSSES, 0);
    apb_read(ALIGN_LOSS, data);
    expect_equal("ALIGN_LOSS after the fourth rx reset", data, 4);
    realign_after(22000.0);
    expect_alignment_at("rx reset of port 3", relock + 3, relock + 3);

    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, 0));
      expect_status(port, ST_CRC_ERRORS, 0);
      expect_status(port, ST_LOCK_LOSSES, 0);
      expect_status(port, ST_OH_MISSES, port == 2 ? 0 : 1);
      expect_status(port, ST_OMF_ERRORS, 0);
      expect_status(port, ST_EB_OVERFLOW, 0);
    end
  endtask

  // An access during core reset ends at once with pslverr; the first one after it either
  // completes or fails cleanly, never half-way.
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit error;
    int access_cycles;
    bit aborted;
    apb_access(1, GROUP, 32'h0_1357A, data, error, access_cycles, aborted);
    if (!error) begin
      model.registers.write(GROUP, 32'h0_1357A);
    end
    expect_read(GROUP, error ? 32'h0 : 32'h0_1357A);
  endtask

  // Words in flight may still leave after the reset is asserted, then only a new start.
  // With core_held, core_clk stops as the reset falls and runs again 100 ns after it rises, so
  // the rx side of every buffer leaves its hold while the core side is still held.
  task automatic core_reset_pulse(real hold_ns, bit core_held = 0);
    model.allow_restart(newest_position());
    model.open_register_window();
    model.registers = new();
    pin_checks_on = 0;
    if (core_held) begin
      @(negedge core_clk);
      core_running = 0;
    end
    core_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);

    // Accesses during the reset
    expect_error(1, GROUP, 1);
    expect_error(0, GROUP, 1);
    expect_error(1, CTRL, 1);
    expect_error(0, status_address(0, ST_STATE), 1);
    #(hold_ns);
    @(posedge apb_clk);
    #2;
    core_rst_n = 1'b1;
    if (core_held) begin
      #100;
      core_running = 1;
    end
    first_access_after_core_reset();
    restart_schedule();
    pin_checks_on = 1;
  endtask

  task automatic relock_after_core_reset();
    expect_read(CTRL, 0);
    expect_read(OH_REPEAT, 1023);
    expect_read(STATUS, 0);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, 32'h0, 32'h7);
    end
    apb_write(OH_REPEAT, 1);
    program_overhead(0);
    wait_before_start(4'b1111, 700.0);
    apb_write(CTRL, 32'hF);
    wait_aligned(model.starts + 1, 14000.0);
    model.close_register_window();
    run_traffic(800.0);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, 0));
      expect_status(port, ST_CRC_ERRORS, 0);
      expect_status(port, ST_OH_MISSES, 0);
      expect_status(port, ST_OMF_ERRORS, 0);
      expect_status(port, ST_EB_OVERFLOW, 0);
    end
  endtask

  task automatic test_core_reset();
    real skew [4] = '{0.0, 80.0, 10.0, 45.0};
    build_sources(skew, 1200.0);
    bring_up(0);
    wait_aligned(1, 14000.0);
    run_traffic(800.0);

    // Mid-traffic
    core_reset_pulse(100.0);
    relock_after_core_reset();

    // With rx_clk_1 stopped
    rx_running[1] = 0;
    #30;
    core_reset_pulse(60.0);
    #200;
    rx_running[1] = 1;
    relock_after_core_reset();

    // With core_clk held, while every port keeps its lock and sends data. Each rx side must
    // wait for its core side before it writes, or its buffer fills against a stale read
    // pointer and counts overflows.
    core_reset_pulse(60.0, 1);
    relock_after_core_reset();
  endtask

  task automatic test_apb_reset();
    real skew [4] = '{0.0, 25.0, 50.0, 75.0};
    logic [31:0] data;
    bit error;
    int access_cycles;
    bit aborted;
    build_sources(skew, 1200.0);
    bring_up(0);
    wait_aligned(1, 14000.0);
    run_traffic(500.0);

    // In the middle of a register read; traffic goes on
    fork
      apb_access(0, GROUP, 0, data, error, access_cycles, aborted);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
      end
    join
    expect_read(GROUP, {12'h0, source[0].group_number});
    model.open_register_window();
    apb_write(INSTANCE, 32'h0000_4455);
    expect_read(INSTANCE, 32'h4455);
    run_traffic(500.0);
    model.close_register_window();

    // During a status read of port 1 held in rx reset
    model.allow_restart(newest_position());
    rx_rst_n[1] = 1'b0;
    #50;
    fork
      apb_access(0, status_address(1, ST_INSTANCE), 0, data, error, access_cycles, aborted);
      begin
        repeat (8) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b0;
        repeat (2) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
      end
    join
    if (!aborted) begin
      fail("status read was not cut by the APB reset");
    end
    expect_read(GROUP, {12'h0, source[0].group_number});
    model.open_register_window();
    apb_write(INSTANCE, 32'h0000_6677);
    expect_read(INSTANCE, 32'h6677);
    expect_status(0, ST_INSTANCE, {24'h0, source[0].instance_number});
    expect_error(0, status_address(1, ST_INSTANCE));
    check_test_mode();
  endtask

  // Capture mode from a full reset: test_clk drives every clock root and the reset
  // synchronizers pass their ports straight through
  task automatic check_test_mode();
    note("test mode");
    pin_checks_on = 0;
    rx_rst_n = '0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40;

    // Switched while apb_clk is low, so that no clock root sees an extra rising edge
    @(negedge apb_clk);
    test_mode = 1'b1;
    test_clock_on = 1'b1;
    repeat (3) @(posedge apb_clk);
    #2;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    restart_schedule();
    pin_checks_on = 1;
    model.registers = new();
    repeat (8) @(posedge apb_clk);

    expect_read(OH_REPEAT, 32'h3FF);
    apb_write(GROUP, 32'h0_2468A);
    expect_read(GROUP, 32'h0_2468A);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, 32'h0);
      expect_status(port, ST_BLOCKS, 32'h0);
    end
  endtask

  task automatic test_calendar();
    real skew [4] = '{0.0, 30.0, 70.0, 120.0};
    longint frame;
    build_sources(skew, 1200.0);
    bring_up(1);
    wait_aligned(1, 14000.0);
    run_traffic(300.0);

    // Far end announces calendar B and switches a few frames later
    frame = source[0].frame_of(newest_position()) + 3;
    for (int port = 0; port < 4; port++) begin
      source[port].request_frame = frame + port % 2;
      source[port].acknowledge_frame = frame + 2 + port % 2;
      source[port].switch_frame = frame + 6;
    end
    model.watch_calendar_switch();

    // Software refreshes the 100G calendar B registers while the switch is announced
    model.open_register_window();
    for (int output_index = 0; output_index < 2; output_index++) begin
      for (int k = 0; k < 2; k++) begin
        apb_write((output_index == 0 ? CAL0_B0 : CAL1_B0) + 12'(4 * k), 32'h0E00_0E00 + 32'(16 * output_index + 2 * k) + 32'h0001_0000);
      end
    end
    while (source[0].position < frame_position(frame + 3) + 30) begin
      wait_core(8);
    end
    expect_status(0, ST_STATE, 32'h30, 32'h38);
    wait_position(frame_position(frame + 8));
    model.close_register_window();
    for (int output_index = 0; output_index < 2; output_index++) begin
      expect_equal($sformatf("out%0d first frame with C set", output_index), model.first_c_frame[output_index],
                   frame + 6);
    end
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, frame + 8));
    end
    run_traffic(500.0);
  endtask

  task automatic test_errors();
    real skew [4] = '{0.0, 45.0, 90.0, 30.0};
    longint frame;
    longint serial;
    block_t victim;
    int victim_bank;
    int victim_port;
    int flips [8];
    build_sources(skew, 1200.0, 4'b1010);
    bring_up(0);
    wait_aligned(1, 14000.0);
    run_traffic(300.0);

    // Per port: a CRC error in a frame that carries a calendar slot, a missing block 1 and a
    // wrong OMF, each in its own frame
    frame = source[0].frame_of(newest_position()) + 3;
    while (frame % 32 == 0 || frame % 32 > 5) begin
      frame++;
    end
    for (int port = 0; port < 4; port++) begin
      source[port].crc_error_frame[frame + port] = 1;
      source[port].missing_oh_frame[frame + 10 + port] = 1;
      source[port].omf_error_frame[frame + 16 + port] = 1;
    end
    wait_position(frame_position(frame + 22));
    for (int port = 0; port < 4; port++) begin
      int slot;
      slot = int'((frame + port) % 32);
      expect_status(port, ST_STATE, locked_state(port, 0));
      expect_status(port, ST_CRC_ERRORS, 1);
      expect_status(port, ST_OH_MISSES, 1);
      expect_status(port, ST_OMF_ERRORS, 1);
      expect_status(port, ST_LOCK_LOSSES, 0);
      check_port_fields(port);
      expect_status(port, ST_CAL_A + slot / 2, {source[port].calendar_a[slot | 1], source[port].calendar_a[slot & ~1]});
    end

    // Parity errors in ten stored blocks, banks 0 to 7 and then 0 and 1 again, from every port
    // and in both macro halves. Each victim lies beyond what the earliest port has written.
    flips = '{default: 0};
    serial = source[1].serial_of(oldest_position()) + 300;
    for (int victim_index = 0; victim_index < 10; victim_index++) begin
      victim_port = victim_index % 4;
      while (model.bank_of(victim_port, serial) != victim_index % 8) begin
        serial++;
      end
      victim = data_block(victim_port, serial);
      if (victim_index % 2 == 0) begin
        flip_match = victim[32:0];
        flip_bit = 20;
      end else begin
        flip_match = victim[65:33];
        flip_bit = 30;
      end
      flip_armed = 1;
      model.mark_parity_victim(victim_port, serial);
      wait_position(source[victim_port].position_of(serial) + 20);
      flips[victim_index % 8]++;
      serial = source[1].serial_of(oldest_position()) + 300;
    end
    expect_equal("flipped store bits", flips_done, 10);
    for (int bank = 0; bank < 8; bank++) begin
      expect_read(PARITY_ERR0 + 12'(4 * bank), flips[bank]);
    end

    // OH_REPEAT written while the ports are enabled leaves traffic as it is
    apb_write(OH_REPEAT, 2);
    run_traffic(2000.0);
    expect_read(OH_REPEAT, 2);
    apb_write(OH_REPEAT, 1);
    run_traffic(1000.0);
    expect_read(ALIGN_LOSS, 0);

    // Ring wraps at the full take rate
    full_take_rate(1200.0);

    // Port 2 is the latest by 90 ns, so its first pause is longer to bring the ports near a ring apart
    hold_reader_until_drop(2, 150);
  endtask

  task automatic test_lock_loss();
    real skew [4] = '{0.0, 40.0, 20.0, 500.0};
    longint frame;
    longint jump;
    logic [31:0] data;
    logic [31:0] losses_before;
    longint hunt_start;
    build_sources(skew, 1200.0, 4'b0101);
    bring_up(0);

    // Port 3 starts 500 ns after port 0, beyond the 400-cycle limit, so every attempt times out
    while (core_cycle < 13000) begin
      wait_core(64);
    end
    expect_read(STATUS, 32'h0F);
    expect_read(ALIGN_LOSS, 0);
    if (valid_words != 0) begin
      fail($sformatf("%0d output words without alignment", valid_words));
    end

    // Port 3 jumps 440 ns ahead, loses frame lock and locks again on the new positions
    note("port 3 jumps ahead");
    jump = 2 * longint'(440.0 / rx_period[3]);
    source[3].position += jump;
    wait_aligned(1, 20000.0);
    run_traffic(800.0);

    // Five block 1 positions in a row without one on port 3, and the first confirmation after
    // the loss fails too. While it hunts for the multiframe again, a block 1 goes missing and
    // then the OMF fall that would give the lock comes a frame late, which costs two multiframes.
    note("port 3 misses five block 1s");
    frame = source[3].frame_of(newest_position()) + 2;
    for (int offset = 0; offset < 5; offset++) begin
      source[3].missing_oh_frame[frame + offset] = 1;
    end
    source[3].missing_oh_frame[frame + 6] = 1;
    hunt_start = (frame + 9 + 31) / 32 * 32;
    source[3].missing_oh_frame[hunt_start + 5] = 1;
    source[3].omf_error_frame[hunt_start + 32] = 1;
    model.allow_restart(frame_position(frame + 5));
    wait_aligned(model.starts + 1, 26000.0);
    expect_alignment_at("relock of port 3 after a late OMF fall", hunt_start / 32 + 3, hunt_start / 32 + 4);
    run_traffic(800.0);
    expect_read(ALIGN_LOSS, 1);
    expect_status(3, ST_STATE, locked_state(3, 0));
    expect_status(3, ST_LOCK_LOSSES, 2);
    status_read(3, ST_OH_MISSES, data);
    if (data < 10 || data > 11) begin
      fail($sformatf("port 3 counted %0d block 1 misses for the jump and six missing blocks", data));
    end
    if (longest_gap < 1000) begin
      fail($sformatf("outputs never went idle, longest gap %0d cycles", longest_gap));
    end

    // Two frames in a row with a wrong OMF drop multiframe lock but not frame lock. They lie
    // in the second half of the multiframe, where a wrong OMF is 0, so that the first OMF fall
    // after the drop is that of the next multiframe start.
    note("two wrong OMFs on every port");
    frame = source[0].frame_of(newest_position()) + 2;
    while (frame % 32 < 18 || frame % 32 > 28) begin
      frame++;
    end
    for (int port = 0; port < 4; port++) begin
      source[port].omf_error_frame[frame] = 1;
      source[port].omf_error_frame[frame + 1] = 1;
    end
    model.allow_restart(frame_position(frame + 1));
    while (oldest_position() < frame_position(frame + 2) + 100) begin
      wait_core(8);
    end
    expect_read(STATUS, 32'h00);

    // That first fall must not relock, and a missing block 1 before the second must not delay
    // the relock. Ports 0 and 2 carry block 1 in the second half of the word.
    hunt_start = (frame + 31) / 32 * 32;
    source[0].missing_oh_frame[hunt_start + 5] = 1;
    source[2].missing_oh_frame[hunt_start + 5] = 1;
    while (oldest_position() < frame_position(hunt_start + 1)) begin
      wait_core(8);
    end
    expect_read(STATUS, 32'h00);
    wait_aligned(model.starts + 1, 16000.0);
    expect_alignment_at("relock after two wrong OMFs", hunt_start / 32 + 2, hunt_start / 32 + 2);
    run_traffic(800.0);
    expect_read(ALIGN_LOSS, 2);
    for (int port = 0; port < 4; port++) begin
      expect_status(port, ST_STATE, locked_state(port, 0));
      expect_status(port, ST_OMF_ERRORS, 2);
      expect_status(port, ST_LOCK_LOSSES, port == 3 ? 2 : 0);
    end

    // R changed under traffic goes unnoticed until the next alignment start
    apb_write(OH_REPEAT, 2);
    run_traffic(1000.0);
    expect_read(ALIGN_LOSS, 2);

    // One-block slip on port 1: the drop comes later, and every retry with R = 2 fails
    note("one-block slip on port 1 with R changed");
    apb_read(ALIGN_LOSS, losses_before);
    source[1].position += 1;
    fork
      undefined_until_realigned(newest_position(), 30000.0);
      begin
        #18000;
        apb_read(ALIGN_LOSS, data);
        if (data < losses_before + 2) begin
          fail($sformatf("ALIGN_LOSS %0d after the slip with R changed, expected at least %0d", data,
                         losses_before + 2));
        end
        apb_write(OH_REPEAT, 1);
      end
    join
    run_traffic(800.0);
    expect_read(OH_REPEAT, 1);
    expect_status(0, ST_CRC_ERRORS, 0);
    expect_status(2, ST_CRC_ERRORS, 0);

    // Third frame lock loss of port 3
    note("port 3 loses frame lock a third time");
    frame = source[3].frame_of(newest_position()) + 2;
    for (int offset = 0; offset < 5; offset++) begin
      source[3].missing_oh_frame[frame + offset] = 1;
    end
    model.allow_restart(frame_position(frame + 4));
    while (source[3].position < frame_position(frame + 4) + 40) begin
      wait_core(8);
    end
    expect_status(3, ST_STATE, 32'h0, 32'h3);
    expect_status(3, ST_LOCK_LOSSES, 3);
    expect_status(1, ST_LOCK_LOSSES, 1);
  endtask

  task automatic timed_status_error(int port, int index);
    logic [31:0] data;
    bit error;
    int access_cycles;
    bit aborted;
    realtime started;
    real duration;
    started = $realtime;
    apb_access(0, status_address(port, index), 0, data, error, access_cycles, aborted);
    duration = ($realtime - started) / core_period;
    $display("clock_stop: status read of port %0d without rx clock ended after %0.0f core cycles", port, duration);
    if (!error) begin
      fail($sformatf("status read of port %0d without rx clock ends without pslverr", port));
    end
    if (duration < 256.0 || duration > 340.0) begin
      fail($sformatf("status read of port %0d without rx clock took %0.0f core cycles", port, duration));
    end
  endtask

  // The edge at which the bridge raises its request for the transfer now in its setup phase
  task automatic wait_bridge_request();
    do begin
      @(posedge apb_clk);
    end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
  endtask

  // Stop a port's rx clock a given number of its edges after a status request can have reached
  // it. Some of the tries stop it with the answer up, so that stat_ack stays high and the next
  // requests must wait for it to fall until their limit runs out.
  task automatic stop_during_answer(int port, int edges);
    logic [31:0] data;
    bit error;
    int access_cycles;
    bit aborted;
    fork
      apb_access(0, status_address(port, ST_INSTANCE), 0, data, error, access_cycles, aborted);
      begin
        wait_bridge_request();
        wait_core(6);
        repeat (edges) @(posedge rx_clk[port]);
        #0.2;
        rx_running[port] = 0;
      end
    join
    if (!error && data !== 0) begin
      fail($sformatf("status read of port %0d returned 0x%08h before lock", port, data));
    end
    timed_status_error(port, ST_GROUP);

    // One more cut short by an APB reset
    fork
      apb_access(0, status_address(port, ST_GROUP), 0, data, error, access_cycles, aborted);
      begin
        repeat (8) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b0;
        repeat (2) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
      end
    join
    if (!aborted) begin
      fail("status read was not cut by the APB reset");
    end
    rx_running[port] = 1;
    #100;
    expect_status(port, ST_INSTANCE, 0);
  endtask

  // Restart a stopped rx clock a little before a status read's limit runs out, so that the
  // request is seen for only one or two rx cycles before it falls
  task automatic restart_before_limit(int port, real lead_ns);
    realtime arrival;
    fork
      expect_error(0, status_address(port, ST_INSTANCE));
      begin
        rx_running[port] = 0;
        wait_bridge_request();
        arrival = $realtime;
        wait_until(arrival + 262.0 * core_period - lead_ns);
        rx_running[port] = 1;
      end
    join
    #50;
  endtask

  // The port sends what is left of its budget and pauses until its buffer has drained. Then
  // core_clk is held while a burst of words arrives, of which the buffer keeps EB_DEPTH.
  task automatic burst_into_drained_buffer(int port, int words);
    while (word_budget[port] > 0) begin
      @(posedge rx_clk[port]);
    end
    word_budget[port] = 0;
    #60;
    @(negedge core_clk);
    core_running = 0;
    word_budget[port] = words;
    while (word_budget[port] != 0) begin
      @(posedge rx_clk[port]);
    end
    repeat (6) @(posedge rx_clk[port]);
    core_running = 1;
  endtask

  // Port 0 starts last, so that a port relocked in the middle of the skew arms the aligner
  // between the starts of the others and that of port 0
  task automatic test_clock_stop();
    real skew [4] = '{200.0, 0.0, 60.0, 20.0};
    logic [31:0] data;
    logic [31:0] losses_before;
    longint words_before;
    longint relock;
    longint target;
    realtime stopped_at;
    realtime raised_at;
    bit error;
    int access_cycles;
    bit aborted;
    logic [31:0] overflows_before;
    build_sources(skew, 1200.0);

    // Port 3 has no rx clock from power-up
    rx_running[3] = 0;
    bring_up(0, 0);
    timed_status_error(3, ST_INSTANCE);
    expect_status(1, ST_STATE, 32'h0, 32'h7);
    expect_read(GROUP, {12'h0, source[0].group_number});
    rx_running[3] = 1;
    #100;
    for (int port = 0; port < 4; port++) begin
      check_port_reset_values(port);
    end

    // Status handshakes cut by stopped rx clocks while the ports are still disabled
    for (int edges = 3; edges <= 8; edges++) begin
      stop_during_answer(1, edges);
    end
    for (int step = 0; step < 12; step++) begin
      restart_before_limit(2, 0.75 * step - 1.0);
    end
    wait_before_start(4'b1111, 700.0);
    apb_write(CTRL, 32'hF);
    wait_aligned(1, 14000.0);
    run_traffic(800.0);

    // Short stop of rx_clk_1: the port loses blocks, so its stream slips
    note("short stop of rx_clk_1");
    rx_running[1] = 0;
    #10;
    rx_running[1] = 1;
    undefined_until_realigned(newest_position(), 25000.0);
    run_traffic(500.0);

    // Long stop of rx_clk_3 a few frames into its multiframe, with lock held. The reader
    // waits for port 3 and the others run on until one is a ring ahead. Every word up to
    // then must be the right one, and none may follow until port 3 has relocked.
    note("long stop of rx_clk_3");
    apb_read(ALIGN_LOSS, losses_before);
    wait_before_start(4'b1000, 3300.0);
    rx_running[3] = 0;
    stopped_at = $realtime;
    #40;
    expect_read(STATUS, 32'h1F);
    timed_status_error(3, ST_STATE);
    expect_status(0, ST_STATE, 32'h7, 32'h7);
    wait_until(stopped_at + 1200.0);
    expect_read(STATUS, 32'h0F);
    expect_read(ALIGN_LOSS, losses_before + 1);
    wait_until(stopped_at + 1700.0);
    rx_running[3] = 1;
    model.allow_restart(source[3].position);
    wait_aligned(model.starts + 1, 20000.0);
    run_traffic(500.0);
    expect_status(3, ST_LOCK_LOSSES, 1);

    // Port 2 relocks in the middle of the skew, and rx_clk_0 stops just after port 0's start,
    // with its lock held. Ports 1 and 3 start a multiframe later, so the aligner must give up
    // by the count of core cycles, and nothing may leave until port 0 runs and relocks.
    note("rx_clk_0 stopped after its multiframe start");
    apb_write(CTRL, 32'hB);
    wait_before_start(4'b0100, 700.0);
    apb_write(CTRL, 32'hF);
    relock = relock_multiframe(2);
    target = relock * source[0].multiframe_blocks();
    while (source[0].position < target + 14) begin
      wait_core(2);
    end
    rx_running[0] = 0;
    words_before = valid_words;
    #2000;
    expect_read(STATUS, 32'h0F);
    #2500;
    if (valid_words != words_before) begin
      fail($sformatf("%0d words left while rx_clk_0 was stopped", valid_words - words_before));
    end
    rx_running[0] = 1;
    model.allow_restart(source[0].position);
    wait_aligned(model.starts + 1, 20000.0);
    run_traffic(500.0);
    expect_status(0, ST_LOCK_LOSSES, 1);

    // core_clk held for 100 ns fills every buffer. The hold starts as a read is answered, so the
    // register file keeps its acknowledge up and the next transfer must wait until it falls.
    note("core_clk held");
    model.relaxed = 1;
    fork
      begin
        expect_read(GROUP, {12'h0, source[0].group_number});
        expect_read(INSTANCE, 32'h2120);
      end
      begin
        @(posedge apb_pready);
        core_running = 0;
        #100;
        core_running = 1;
      end
    join

    // Held again one core edge after the bridge raises a write request, which an APB reset
    // then takes away, so the register file sees the request for a single cycle and the write
    // must leave no trace. The core edge is taken strictly after the APB edge, because one at
    // the same instant still samples the request low.
    fork
      apb_access(1, GROUP, 32'h0_2468A, data, error, access_cycles, aborted);
      begin
        wait_bridge_request();
        raised_at = $realtime;
        do begin
          @(posedge core_clk);
        end while ($realtime <= raised_at);
        #0.2;
        core_running = 0;
        #2;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b1;
        #20;
        core_running = 1;
      end
    join
    if (!aborted) begin
      fail("write was not cut by the APB reset");
    end
    expect_read(GROUP, {12'h0, source[0].group_number});
    undefined_until_realigned(newest_position(), 25000.0);
    run_traffic(500.0);
    for (int port = 0; port < 4; port++) begin
      status_read(port, ST_EB_OVERFLOW, data);
      if (data == 0) begin
        fail($sformatf("port %0d counted no buffer overflow while core_clk was held", port));
      end
    end

    // Two bursts into port 1's buffer. The words kept from the first and the 41 sent between
    // them add up to an odd count, so the read pointer has a different parity at each. Port 1
    // leads, so its pauses only bring it nearer the others.
    note("bursts into a drained buffer");
    model.relaxed = 1;
    status_read(1, ST_EB_OVERFLOW, overflows_before);
    burst_into_drained_buffer(1, 20);
    word_budget[1] = 41;
    burst_into_drained_buffer(1, 20);
    word_budget[1] = -1;
    status_read(1, ST_EB_OVERFLOW, data);
    expect_equal("port 1 overflows in two bursts of 20 words", data - overflows_before, 2 * (20 - EB_DEPTH));
    undefined_until_realigned(newest_position(), 25000.0);
    run_traffic(500.0);
  endtask

  // Watchdog
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_test();
  end

  real no_skew [4] = '{0.0, 0.0, 0.0, 0.0};

  initial begin
    real ppm [4];
    real skew [4];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int port = 0; port < 4; port++) begin
      pcs_data[port] = '0;
    end
    case (test_name)
      "calendar", "apb_reset": watchdog_ns = 40000.0;
      "errors": watchdog_ns = 60000.0;
      "traffic": watchdog_ns = 100000.0;
      "skew_fast", "skew_slow", "skew_split", "core_reset": watchdog_ns = 70000.0;
      "rx_reset": watchdog_ns = 90000.0;
      "lock_loss": watchdog_ns = 110000.0;
      "clock_stop": watchdog_ns = 130000.0;
      "workload": watchdog_ns = 180000.0;
      default: watchdog_ns = 60000.0;
    endcase

    // Source objects exist before the rx clocks start
    build_sources(no_skew, 1200.0);
    #0.1;
    fork
      run_rx_clock(0);
      run_rx_clock(1);
      run_rx_clock(2);
      run_rx_clock(3);
    join_none

    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "traffic": test_traffic();
      "workload": test_workload();
      "skew_fast": begin
        ppm = '{100.0, 100.0, 100.0, 100.0};
        skew = '{0.0, 300.0, 112.5, 205.3};
        test_skew(ppm, skew, 4'b1111);
      end
      "skew_slow": begin
        ppm = '{-100.0, -100.0, -100.0, -100.0};
        skew = '{0.0, 300.0, 112.5, 205.3};
        test_skew(ppm, skew);
      end
      "skew_split": begin
        // Ports 2 and 3 gain about 0.7 ns on ports 0 and 1 every multiframe, so port 2 starts
        // 304 ns late to be just over 300 ns late at the alignment on the third start.
        ppm = '{-100.0, -100.0, 100.0, 100.0};
        skew = '{0.0, 4.0, 304.0, 296.0};
        test_skew(ppm, skew);
      end
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "calendar": test_calendar();
      "errors": test_errors();
      "lock_loss": test_lock_loss();
      "clock_stop": test_clock_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
