// Elastic buffer from rx_clk to core_clk
//
// EB_DEPTH words in flip-flops, written on rx_clk and read into the eb_data register on
// core_clk. The pointers count over two laps of the buffer in a Gray code that is cyclic for
// any even depth, and cross through two-flop synchronizers. Each side is held empty by its own
// hold input, and after the hold it waits until the other side is out of its hold and that
// side's pointer reads zero.
module gbx_elastic_buffer #(
  parameter int EB_DEPTH = 12
) (
  input  logic                     write_clk,
  input  logic                     write_hold_n,
  input  logic                     write_valid,
  input  logic [gbx_pkg::EB_W-1:0] write_data,
  output logic                     write_done,
  output logic                     write_overflow,
  input  logic                     read_clk,
  input  logic                     read_hold_n,
  output logic [gbx_pkg::EB_W-1:0] eb_data,
  output logic                     eb_valid,
  input  logic                     eb_ready,
  output logic                     read_ready,
  input  logic                     scan_en
);

  import gbx_pkg::*;

  // The pointers count two laps of the buffer and use the middle codes of a reflected Gray
  // code, with as many codes skipped at each end, so the wrap changes one bit as well. We take
  // off the offset's own code so that the reset code is zero, which a synchronizer shows in reset.
  localparam int LAPS = 2 * EB_DEPTH;
  localparam int POINTER_W = $clog2(LAPS);
  localparam int ENTRY_W = $clog2(EB_DEPTH);
  localparam logic [POINTER_W-1:0] OFFSET = POINTER_W'(((1 << POINTER_W) - LAPS) / 2);
  localparam logic [POINTER_W-1:0] OFFSET_GRAY = OFFSET ^ (OFFSET >> 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(LAPS - 1);
  localparam logic [ENTRY_W-1:0] LAST_INDEX = ENTRY_W'(EB_DEPTH - 1);

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] count);
    logic [POINTER_W-1:0] shifted;
    shifted = count + OFFSET;
    return shifted ^ (shifted >> 1) ^ OFFSET_GRAY;
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] code);
    logic [POINTER_W-1:0] plain;
    logic [POINTER_W-1:0] binary;
    plain = code ^ OFFSET_GRAY;
    binary[POINTER_W-1] = plain[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ plain[i];
    end
    return binary - OFFSET;
  endfunction

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] count);
    return (count == LAST) ? '0 : count + 1'b1;
  endfunction

  // Write side, rx_clk

  logic [POINTER_W-1:0] write_count;
  logic [POINTER_W-1:0] write_gray;
  logic [ENTRY_W-1:0]   write_index;
  logic                 write_ready;
  logic                 read_released;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_seen;
  logic [POINTER_W-1:0] read_count_seen;
  logic [POINTER_W-1:0] fill;
  logic                 full;
  logic                 accept;

  synchronizer u_read_hold_sync (
    .clk  (write_clk),
    .rst_n(write_hold_n),
    .d    (read_hold_n),
    .q    (read_released)
  );

  synchronizer #(.WIDTH(POINTER_W)) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_hold_n),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  // Occupancy
  assign read_count_seen = from_gray(read_gray_seen);
  assign fill = (write_count >= read_count_seen)
              ? write_count - read_count_seen
              : write_count + POINTER_W'(LAPS) - read_count_seen;
  assign full = fill == POINTER_W'(EB_DEPTH);
  assign accept = write_ready && write_valid && !full;
  assign write_done = accept;
  assign write_overflow = write_ready && write_valid && full;

  always_ff @(posedge write_clk) begin
    if (!write_hold_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_index <= '0;
      write_ready <= 1'b0;
    end else begin
      // Registered, so a first write comes at least two rx cycles after the hold ends and the
      // read side, on the faster clock, has seen the end of the hold with the pointer at zero
      if (!write_ready && read_released && read_gray_seen == '0) begin
        write_ready <= 1'b1;
      end

      if (accept) begin
        write_count <= step(write_count);
        write_gray <= to_gray(step(write_count));
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end
  end

  // Storage, one clock gate per word
  logic [EB_W-1:0] entry [EB_DEPTH];

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic            entry_clk;
    logic [EB_W-1:0] word;

    clock_gate u_gate (
      .clk        (write_clk),
      .enable     (accept && write_index == ENTRY_W'(i)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // Read side, core_clk

  logic                 taken;
  logic                 pending;
  logic [POINTER_W-1:0] read_gray_next;
  logic [POINTER_W-1:0] read_count;
  logic [EB_DEPTH-1:0]  read_select;
  logic                 write_released;
  logic [POINTER_W-1:0] write_gray_seen;
  logic                 load;
  logic [EB_W-1:0]      head;

  synchronizer u_write_hold_sync (
    .clk  (read_clk),
    .rst_n(read_hold_n),
    .d    (write_hold_n),
    .q    (write_released)
  );

  synchronizer #(.WIDTH(POINTER_W)) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_hold_n),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  // The compare is registered to keep it off the wide eb_data enable. Words only come in, so
  // one seen a cycle late is still there.
  assign load = read_ready && (!eb_valid || taken) && pending;
  assign read_gray_next = load ? to_gray(step(read_count)) : read_gray;

  // Head word, one-hot select
  always_comb begin
    head = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      head = head | (entry[i] & {EB_W{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_hold_n) begin
      taken <= 1'b0;
      pending <= 1'b0;
      eb_valid <= 1'b0;
      read_ready <= 1'b0;
      read_count <= '0;
      read_gray <= '0;
      read_select <= EB_DEPTH'(1);
    end else begin
      // A pulse while eb_valid is low takes nothing
      taken <= eb_ready && eb_valid;
      pending <= write_gray_seen != read_gray_next;

      if (!read_ready && write_released && write_gray_seen == '0) begin
        read_ready <= 1'b1;
      end

      if (load) begin
        eb_valid <= 1'b1;
        read_count <= step(read_count);
        read_gray <= read_gray_next;
        read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
      end else if (taken) begin
        eb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      eb_data <= head;
    end
  end

  // Checks
  // The holds are unknown until their first assertion after power-up, so each side's
  // assertions start only once its own hold has been seen low
  logic write_checks_on = 1'b0;
  logic read_checks_on = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!write_hold_n) begin
      write_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_hold_n) begin
      read_checks_on <= 1'b1;
    end
  end

  // Gray pointers step one bit
  // A hold clears a pointer in one step, so each check skips the first cycle after its hold
  assert property (@(posedge write_clk) disable iff (!write_checks_on || write_hold_n !== 1'b1) $past(write_hold_n) |-> $onehot0(write_gray ^ $past(write_gray)));
  assert property (@(posedge read_clk) disable iff (!read_checks_on || read_hold_n !== 1'b1) $past(read_hold_n) |-> $onehot0(read_gray ^ $past(read_gray)));

endmodule
