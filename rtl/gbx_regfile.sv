// Configuration and status registers on core_clk, reached from the APB bridge.
// A request from the bridge is served while its synchronized level stays high, answered with
// bus_ack, and forgotten when it falls. Partition status reads go out as a second four-phase
// handshake to the port and end with an error after 256 cycles without an answer.
module gbx_regfile (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bus_req,
  input  logic [11:0]            bus_addr,
  input  logic                   bus_write,
  input  logic [31:0]            bus_wdata,
  output logic                   bus_ack,
  output logic [31:0]            bus_rdata,
  output logic                   bus_err,
  output logic [3:0]             stat_req,
  output logic [3:0][5:0]        stat_addr,
  input  logic [3:0]             stat_ack,
  input  logic [3:0][31:0]       stat_rdata,
  output logic [3:0]             port_enable,
  output logic [9:0]             oh_repeat,
  output logic [19:0]            group_id,
  output logic [1:0][7:0]        instance_id,
  output logic [255:0]           phy_map,
  output logic [1:0][19:0][15:0] cal_a,
  output logic [1:0][19:0][15:0] cal_b,
  input  logic [3:0]             port_locked,
  input  logic                   aligned,
  input  logic                   align_loss,
  input  logic [7:0]             parity_error
);

  // Request from apb_clk
  logic request;

  synchronizer u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bus_req),
    .q(request)
  );

  // Access state
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STAT_WAIT_LOW,
    STAT_WAIT_ACK,
    ANSWER
  } state_t;

  state_t      state;
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;
  logic [7:0]  timer;
  logic        ack;
  logic [31:0] read_data;
  logic        error;

  logic [5:0] index;
  logic [1:0] port;
  logic       local_space;
  logic       status_space;
  logic       mapped;
  logic       timeout;

  assign index = address[7:2];
  assign port = address[9:8];
  assign local_space = address[11:8] == 4'h0 && address[1:0] == 2'b00;
  assign status_space = address[11:10] == 2'b01 && address[1:0] == 2'b00;
  assign mapped = local_space && index != 6'd6 && index != 6'd7;
  assign timeout = timer == 8'hFF;

  // Registers
  logic [3:0]        enable_reg;
  logic [9:0]        repeat_reg;
  logic [19:0]       group_reg;
  logic [15:0]       instance_reg;
  logic [7:0][31:0]  phy_reg;
  logic [39:0][31:0] cal_reg;
  logic [4:0]        status_reg;
  logic [15:0]       align_loss_count;
  logic [7:0][15:0]  parity_count;
  logic              align_loss_seen;
  logic [7:0]        parity_seen;
  logic              write_now;

  assign write_now = state == DECODE && request && write && mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_reg <= '0;
      repeat_reg <= 10'd1023;
      group_reg <= '0;
      instance_reg <= '0;
      phy_reg <= '0;
      cal_reg <= '0;
    end else if (write_now) begin
      case (index)
        6'd0: enable_reg <= write_data[3:0];
        6'd1: repeat_reg <= write_data[9:0] == 10'd0 ? 10'd1 : write_data[9:0];
        6'd3: group_reg <= write_data[19:0];
        6'd4: instance_reg <= write_data[15:0];
        default: begin
        end
      endcase
      for (int k = 0; k < 8; k++) begin
        if (index == 6'(8 + k)) begin
          phy_reg[k] <= write_data;
        end
      end
      for (int k = 0; k < 40; k++) begin
        if (index == 6'(16 + k)) begin
          cal_reg[k] <= write_data;
        end
      end
    end
  end

  assign port_enable = enable_reg;
  assign oh_repeat = repeat_reg;
  assign group_id = group_reg;
  assign instance_id = instance_reg;
  assign phy_map = phy_reg;
  assign cal_a[0] = cal_reg[9:0];
  assign cal_b[0] = cal_reg[19:10];
  assign cal_a[1] = cal_reg[29:20];
  assign cal_b[1] = cal_reg[39:30];

  // Status and saturating counters
  always_ff @(posedge clk) begin
    status_reg <= {aligned, port_locked};

    if (!rst_n) begin
      align_loss_seen <= 1'b0;
      parity_seen <= '0;
      align_loss_count <= '0;
      parity_count <= '0;
    end else begin
      align_loss_seen <= align_loss;
      parity_seen <= parity_error;
      if (align_loss_seen && align_loss_count != 16'hFFFF) begin
        align_loss_count <= align_loss_count + 16'd1;
      end
      for (int k = 0; k < 8; k++) begin
        if (parity_seen[k] && parity_count[k] != 16'hFFFF) begin
          parity_count[k] <= parity_count[k] + 16'd1;
        end
      end
    end
  end

  // Read mux
  logic [31:0] word;

  always_comb begin
    word = '0;
    case (index)
      6'd0: word[3:0] = enable_reg;
      6'd1: word[9:0] = repeat_reg;
      6'd2: word[4:0] = status_reg;
      6'd3: word[19:0] = group_reg;
      6'd4: word[15:0] = instance_reg;
      6'd5: word[15:0] = align_loss_count;
      default: begin
      end
    endcase
    for (int k = 0; k < 8; k++) begin
      if (index == 6'(8 + k)) begin
        word = phy_reg[k];
      end
      if (index == 6'(56 + k)) begin
        word = {16'd0, parity_count[k]};
      end
    end
    for (int k = 0; k < 40; k++) begin
      if (index == 6'(16 + k)) begin
        word = cal_reg[k];
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    timer <= timer + 8'd1;

    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      stat_req <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            address <= bus_addr;
            write <= bus_write;
            write_data <= bus_wdata;
            timer <= '0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!request) begin
            state <= IDLE;
          end else if (status_space && !write) begin
            state <= STAT_WAIT_LOW;
          end else begin
            read_data <= mapped ? word : 32'd0;
            error <= !mapped && !status_space;
            ack <= 1'b1;
            state <= ANSWER;
          end
        end

        // A timed-out read can leave the port's acknowledge high for a while, and a new
        // request must not take it as its own answer.
        STAT_WAIT_LOW: begin
          if (!request) begin
            state <= IDLE;
          end else if (timeout) begin
            read_data <= '0;
            error <= 1'b1;
            ack <= 1'b1;
            state <= ANSWER;
          end else if (!stat_ack[port]) begin
            stat_req[port] <= 1'b1;
            state <= STAT_WAIT_ACK;
          end
        end

        STAT_WAIT_ACK: begin
          if (!request) begin
            stat_req <= '0;
            state <= IDLE;
          end else if (stat_ack[port]) begin
            stat_req <= '0;
            read_data <= stat_rdata[port];
            error <= 1'b0;
            ack <= 1'b1;
            state <= ANSWER;
          end else if (timeout) begin
            stat_req <= '0;
            read_data <= '0;
            error <= 1'b1;
            ack <= 1'b1;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (!request) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign stat_addr = {4{index}};
  assign bus_ack = ack;
  assign bus_rdata = read_data;
  assign bus_err = error;

  // Checks
  // The synchronous reset is unknown for its first two edges after power-up, so the
  // assertions start only once it has been seen low
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $rose(bus_ack) |-> $past(request));

  for (genvar p = 0; p < 4; p++) begin : g_stat_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $rose(stat_req[p]) |-> !$past(stat_ack[p]));
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) stat_req[p] && $past(stat_req[p]) |-> $stable(stat_addr[p]));
  end

endmodule
