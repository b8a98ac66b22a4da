// APB slave on apb_clk that hands each transfer to the register file on core_clk.
// Every transfer becomes one four-phase request: we raise bus_req with the address and data
// held in flops, wait for the synchronized acknowledge, answer the APB master and drop the
// request. While the core is in reset each transfer ends after its setup cycle with pslverr.
module gbx_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  // Crossings from core_clk
  logic ack_seen;
  logic core_ready;

  // Neither chain takes the APB reset, so after one we still see the true acknowledge
  // and wait for it to fall before the next request.
  synchronizer u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(bus_ack),
    .q(ack_seen)
  );

  synchronizer u_core_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_reset_n),
    .q(core_ready)
  );

  // Transfer and request
  logic setup;
  logic access;
  logic pending;
  logic request;
  logic ready;
  logic error;
  logic [31:0] read_data;

  assign setup = apb_psel && !apb_penable;

  // An access phase with nothing in progress also opens a transfer. Its setup cycle may have
  // gone by while our reset was still held, and it would otherwise wait forever.
  assign access = apb_psel && apb_penable && !pending && !ready;

  always_ff @(posedge clk) begin
    ready <= 1'b0;
    error <= 1'b0;
    read_data <= '0;

    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (request && ack_seen) begin
      request <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b1;
      error <= bus_err;
      read_data <= bus_rdata;
    end else if (!core_ready && (setup || access || pending)) begin
      request <= 1'b0;
      pending <= 1'b0;
      ready <= 1'b1;
      error <= 1'b1;
    end else if ((setup || access || pending) && !request) begin
      pending <= 1'b1;
      if (!ack_seen) begin
        request <= 1'b1;
        bus_addr <= apb_paddr;
        bus_write <= apb_pwrite;
        bus_wdata <= apb_pwdata;
      end
    end
  end

  assign bus_req = request;
  assign apb_pready = ready;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

  // Checks
  // The synchronous reset is unknown for its first two edges after power-up, so the
  // assertions start only once it has been seen low
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $rose(bus_req) |-> !$past(ack_seen));

  // Request fields hold
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) bus_req && $past(bus_req) |-> $stable(bus_addr));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) bus_req && $past(bus_req) |-> $stable(bus_write));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) bus_req && $past(bus_req) |-> $stable(bus_wdata));

endmodule
