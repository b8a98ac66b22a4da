// Store macro for simulation: single port, registered read, write replaces the word
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  import gbx_bench_pkg::*;

  logic [33:0] memory [256];
  logic [33:0] word;
  int macro_id;
  int phase = 0;
  string name;

  initial begin
    name = $sformatf("%m");
    macro_id = register_macro();
  end

  always @(posedge clk) begin
    phase = 1 - phase;

    if (pin_checks_on && $isunknown(ce_in)) begin
      pin_violation($sformatf("%s: ce_in unknown", name));
    end

    if (ce_in === 1'b1) begin
      if (pin_checks_on && $isunknown({we_in, addr_in})) begin
        pin_violation($sformatf("%s: we_in or addr_in unknown while enabled", name));
      end

      // Each instance owns 60 of its 64 words in every macro
      if (pin_checks_on && addr_in[5:0] >= 6'd60) begin
        pin_violation($sformatf("%s: address %0d outside the ring", name, addr_in));
      end

      if (we_in === 1'b1) begin
        word = wd_in;
        if (flip_armed && wd_in[32:0] === flip_match) begin
          word[flip_bit] = ~word[flip_bit];
          flip_armed = 0;
          flips_done++;
        end
        memory[addr_in] <= word;
        note_access(macro_id, 1, phase, name);
      end else begin
        rd_out <= memory[addr_in];
        note_access(macro_id, 0, phase, name);
      end
    end
  end

endmodule
