// Skew timeouts of the aligner over one bench run, bound into every gbx_aligner
module skew_timeout_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       armed,
  input logic       late,
  input logic [3:0] started,
  input logic       all_locked,
  input logic       fault
);

  string test_name = "traffic";
  int timeouts = 0;
  int with_lock_loss = 0;
  int with_fault = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
  end

  // armed already leaves out the restart cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1 && armed === 1'b1 && late === 1'b1 && (&started) === 1'b0) begin
      timeouts++;
      if (all_locked !== 1'b1) begin
        with_lock_loss++;
      end
      if (fault !== 1'b0) begin
        with_fault++;
      end
      $display("[%0t] probe: skew timeout %0d, started %b%s%s", $time, timeouts, started,
               all_locked !== 1'b1 ? ", with a lock loss" : "", fault !== 1'b0 ? ", with a fault" : "");
    end
  end

  final begin
    $display("probe: %s, %0d skew timeouts, %0d with a lock loss, %0d with a fault", test_name, timeouts,
             with_lock_loss, with_fault);
  end

endmodule

bind gbx_aligner skew_timeout_probe u_skew_timeout_probe (
  .clk(clk), .rst_n(rst_n), .armed(armed), .late(late), .started(started), .all_locked(all_locked), .fault(fault)
);
