// The block store holds eight banks of two macros with their write and read crossbars.
// Each bank takes its write from the one port it is offered to this cycle, so the write
// crossbar is an AND-OR on registered offers. A bank's address pins follow the registered read
// address whenever its read enable is set, because the schedule never puts a read and a write
// on one bank. The read crossbar registers the macro outputs into four lanes in port order.
module gbx_block_store (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [3:0][7:0]                     offer,
  input  logic [3:0][7:0]                     write_request,
  input  logic [3:0][7:0][gbx_pkg::BLOCK_W-1:0] entry_block,
  input  logic [3:0][7:0][1:0]                entry_parity,
  input  logic [3:0][7:0][5:0]                entry_word,

  input  logic                                read_issue,
  input  logic [8:0]                          read_index,
  output logic [3:0][67:0]                    lane_word,
  output logic [3:0][7:0]                     lane_bank
);

  import gbx_pkg::*;

  logic [7:0]        bank_write;
  logic [7:0][67:0]  bank_wdata;
  logic [7:0][7:0]   bank_waddr;
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_addr;
  logic [7:0]        pin_ce;
  logic [7:0][7:0]   pin_addr;
  logic [7:0][33:0]  rdata_low;
  logic [7:0][33:0]  rdata_high;
  logic [2:0]        pin_index;
  logic [3:0][7:0]   lane_select;

  // Write crossbar
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_wdata[b] = '0;
      bank_waddr[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_write[b] = bank_write[b] | write_request[p][b];
        bank_wdata[b] = bank_wdata[b] | ({68{offer[p][b]}} & {entry_parity[p][b][1], entry_block[p][b][65:33],
                                                             entry_parity[p][b][0], entry_block[p][b][32:0]});
        bank_waddr[b] = bank_waddr[b] | ({8{offer[p][b]}} & {2'(p), entry_word[p][b]});
      end
    end
  end

  // Read enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_enable[b] <= read_issue && b[0] == read_index[0];
      end
    end
  end

  // Read addresses
  // Lane p of index i sits in bank (i + 2p) mod 8, so bank b holds lane ((b - i) mod 8) / 2.
  // The addresses load every cycle and only the enables follow the issue, which comes late.
  always_ff @(posedge clk) begin
    pin_index <= read_index[2:0];
    for (int b = 0; b < BANKS; b++) begin
      read_addr[b] <= {2'((3'(b) - read_index[2:0]) >> 1), read_index[8:3]};
    end
  end

  // Pins
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pin_ce[b] = bank_write[b] | read_enable[b];
      pin_addr[b] = read_enable[b] ? read_addr[b] : bank_waddr[b];
    end
  end

  sram_256x34 u_bank0_lo (.clk(clk), .ce(pin_ce[0]), .we(bank_write[0]), .addr(pin_addr[0]), .wdata(bank_wdata[0][33:0]), .rdata(rdata_low[0]));
  sram_256x34 u_bank0_hi (.clk(clk), .ce(pin_ce[0]), .we(bank_write[0]), .addr(pin_addr[0]), .wdata(bank_wdata[0][67:34]), .rdata(rdata_high[0]));
  sram_256x34 u_bank1_lo (.clk(clk), .ce(pin_ce[1]), .we(bank_write[1]), .addr(pin_addr[1]), .wdata(bank_wdata[1][33:0]), .rdata(rdata_low[1]));
  sram_256x34 u_bank1_hi (.clk(clk), .ce(pin_ce[1]), .we(bank_write[1]), .addr(pin_addr[1]), .wdata(bank_wdata[1][67:34]), .rdata(rdata_high[1]));
  sram_256x34 u_bank2_lo (.clk(clk), .ce(pin_ce[2]), .we(bank_write[2]), .addr(pin_addr[2]), .wdata(bank_wdata[2][33:0]), .rdata(rdata_low[2]));
  sram_256x34 u_bank2_hi (.clk(clk), .ce(pin_ce[2]), .we(bank_write[2]), .addr(pin_addr[2]), .wdata(bank_wdata[2][67:34]), .rdata(rdata_high[2]));
  sram_256x34 u_bank3_lo (.clk(clk), .ce(pin_ce[3]), .we(bank_write[3]), .addr(pin_addr[3]), .wdata(bank_wdata[3][33:0]), .rdata(rdata_low[3]));
  sram_256x34 u_bank3_hi (.clk(clk), .ce(pin_ce[3]), .we(bank_write[3]), .addr(pin_addr[3]), .wdata(bank_wdata[3][67:34]), .rdata(rdata_high[3]));
  sram_256x34 u_bank4_lo (.clk(clk), .ce(pin_ce[4]), .we(bank_write[4]), .addr(pin_addr[4]), .wdata(bank_wdata[4][33:0]), .rdata(rdata_low[4]));
  sram_256x34 u_bank4_hi (.clk(clk), .ce(pin_ce[4]), .we(bank_write[4]), .addr(pin_addr[4]), .wdata(bank_wdata[4][67:34]), .rdata(rdata_high[4]));
  sram_256x34 u_bank5_lo (.clk(clk), .ce(pin_ce[5]), .we(bank_write[5]), .addr(pin_addr[5]), .wdata(bank_wdata[5][33:0]), .rdata(rdata_low[5]));
  sram_256x34 u_bank5_hi (.clk(clk), .ce(pin_ce[5]), .we(bank_write[5]), .addr(pin_addr[5]), .wdata(bank_wdata[5][67:34]), .rdata(rdata_high[5]));
  sram_256x34 u_bank6_lo (.clk(clk), .ce(pin_ce[6]), .we(bank_write[6]), .addr(pin_addr[6]), .wdata(bank_wdata[6][33:0]), .rdata(rdata_low[6]));
  sram_256x34 u_bank6_hi (.clk(clk), .ce(pin_ce[6]), .we(bank_write[6]), .addr(pin_addr[6]), .wdata(bank_wdata[6][67:34]), .rdata(rdata_high[6]));
  sram_256x34 u_bank7_lo (.clk(clk), .ce(pin_ce[7]), .we(bank_write[7]), .addr(pin_addr[7]), .wdata(bank_wdata[7][33:0]), .rdata(rdata_low[7]));
  sram_256x34 u_bank7_hi (.clk(clk), .ce(pin_ce[7]), .we(bank_write[7]), .addr(pin_addr[7]), .wdata(bank_wdata[7][67:34]), .rdata(rdata_high[7]));

  // Lane selects
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      lane_select[p] <= 8'b1 << (pin_index + 3'(2 * p));
      lane_bank[p] <= lane_select[p];
    end
  end

  // Read crossbar
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [67:0] picked;
      picked = '0;
      for (int b = 0; b < BANKS; b++) begin
        picked = picked | ({68{lane_select[p][b]}} & {rdata_high[b], rdata_low[b]});
      end
      lane_word[p] <= picked;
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

  // Bank conflicts
  for (genvar b = 0; b < 8; b++) begin : gen_bank_check
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(read_enable[b] && bank_write[b]));
    assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $onehot0({offer[3][b], offer[2][b], offer[1][b], offer[0][b]}));
  end

endmodule
