// Status responder, the rx side of the status handshake
//
// A request that stays high through the synchronizer has its address taken, then the read
// data, and one cycle later the answer is raised. If the request falls before that, the
// answer is dropped. The answer falls once the request is seen low.
module gbx_status_responder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [5:0]       address,
  output logic             answer,
  output logic [31:0]      read_data,
  input  logic             frame_locked,
  input  logic             multiframe_locked,
  input  logic             enabled,
  input  logic             calendar_select,
  input  logic             switch_request,
  input  logic             switch_acknowledge,
  input  logic             remote_fault,
  input  logic [15:0]      crc_errors,
  input  logic [15:0]      lock_losses,
  input  logic [15:0]      oh_misses,
  input  logic [15:0]      omf_errors,
  input  logic [19:0]      group_number,
  input  logic [7:0]       instance_number,
  input  logic [15:0]      overflows,
  input  logic [255:0]     phy_map,
  input  logic [9:0][15:0] calendar_a,
  input  logic [9:0][15:0] calendar_b,
  input  logic [31:0]      blocks_written
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FETCH = 2'd1;
  localparam logic [1:0] SETTLE = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  logic [1:0]  state;
  logic [5:0]  address_q;
  logic [31:0] selected;

  // Read map
  always_comb begin
    selected = 32'd0;
    case (address_q)
      6'h00: selected = {25'd0, remote_fault, switch_acknowledge, switch_request, calendar_select, enabled, multiframe_locked, frame_locked};
      6'h01: selected = {16'd0, crc_errors};
      6'h02: selected = {16'd0, lock_losses};
      6'h03: selected = {16'd0, oh_misses};
      6'h04: selected = {16'd0, omf_errors};
      6'h05: selected = {12'd0, group_number};
      6'h06: selected = {24'd0, instance_number};
      6'h07: selected = {16'd0, overflows};
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: selected = phy_map[32*address_q[2:0] +: 32];
      6'h10: selected = {calendar_a[1], calendar_a[0]};
      6'h11: selected = {calendar_a[3], calendar_a[2]};
      6'h12: selected = {calendar_a[5], calendar_a[4]};
      6'h13: selected = {calendar_a[7], calendar_a[6]};
      6'h14: selected = {calendar_a[9], calendar_a[8]};
      6'h18: selected = {calendar_b[1], calendar_b[0]};
      6'h19: selected = {calendar_b[3], calendar_b[2]};
      6'h1A: selected = {calendar_b[5], calendar_b[4]};
      6'h1B: selected = {calendar_b[7], calendar_b[6]};
      6'h1C: selected = {calendar_b[9], calendar_b[8]};
      6'h20: selected = blocks_written;
      default: selected = 32'd0;
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      answer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= request ? SETTLE : IDLE;
        end
        SETTLE: begin
          state <= request ? ANSWER : IDLE;
          answer <= request;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            answer <= 1'b0;
          end
        end
      endcase
    end
  end

  // The address is qualified by the synchronized request, the data by the answer
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      address_q <= address;
    end

    if (state == FETCH) begin
      read_data <= selected;
    end
  end

endmodule
