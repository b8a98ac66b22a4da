// The aligner starts the four write windows on a common multiframe and watches the alignment.
// Once every port is locked we latch R and arm the windows, and each window starts at its own
// port's next multiframe start. If the last one starts more than 400 cycles after the first, we
// clear everything and re-arm for the next multiframe. A lock loss, a misplaced multiframe
// start, a port a whole ring ahead of the reader or a full overhead queue drops the alignment,
// and we wait for lock again.
module gbx_aligner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] port_locked,
  input  logic [3:0] started,
  input  logic [3:0] mfs_error,
  input  logic [3:0] overflow,
  input  logic [1:0] queue_overflow,
  input  logic [9:0] oh_repeat,
  output logic       armed,
  output logic       restart,
  output logic       aligned,
  output logic       align_loss,
  output logic [9:0] repeat_rows,
  output logic [21:0] mfs_blocks
);

  localparam int SKEW_LIMIT = 400;

  typedef enum logic [1:0] {
    WAIT_LOCK,
    WAIT_START,
    ALIGNED
  } align_state_t;

  align_state_t state;
  logic [8:0]   skew_count;
  logic         all_locked;
  logic         fault;
  logic         late;
  logic         begin_arm;
  logic         abandon;
  logic         drop;

  assign all_locked = &port_locked;
  assign fault = |mfs_error || |overflow || |queue_overflow;
  assign late = skew_count == 9'(SKEW_LIMIT);

  // Transitions are ignored in the restart cycle, because the windows still show their old flags
  assign begin_arm = state == WAIT_LOCK && all_locked;
  assign abandon = state == WAIT_START && !restart && (!all_locked || fault || (late && !(&started)));
  assign drop = state == ALIGNED && (!all_locked || fault);

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOCK;
    end else if (begin_arm) begin
      state <= WAIT_START;
    end else if (abandon) begin
      state <= all_locked ? WAIT_START : WAIT_LOCK;
    end else if (drop) begin
      state <= WAIT_LOCK;
    end else if (state == WAIT_START && !restart && &started) begin
      state <= ALIGNED;
    end
  end

  // Skew timer from the first start
  always_ff @(posedge clk) begin
    if (!rst_n || state != WAIT_START || restart) begin
      skew_count <= '0;
    end else if (|started && !late) begin
      skew_count <= skew_count + 9'd1;
    end
  end

  // R as latched at the start of alignment
  // A multiframe is 2560R data blocks, which is (R << 11) + (R << 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_rows <= 10'd1;
      mfs_blocks <= 22'd2560;
    end else if (begin_arm) begin
      repeat_rows <= oh_repeat;
      mfs_blocks <= (22'(oh_repeat) << 11) + (22'(oh_repeat) << 9);
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
      align_loss <= 1'b0;
    end else begin
      restart <= begin_arm || abandon || drop;
      align_loss <= drop;
    end
  end

  assign armed = state == WAIT_START && !restart;
  assign aligned = state == ALIGNED;

endmodule
