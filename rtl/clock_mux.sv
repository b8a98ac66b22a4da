// Test clock selection at a clock root
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // An AND-OR pair with a separate inverter, so that a constant select blocks the other
  // clock completely and the timer sees no clock-gating check on it
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1(sel),
    .A2(clk1),
    .B1(sel_n),
    .B2(clk0),
    .Y (clk)
  );

endmodule
