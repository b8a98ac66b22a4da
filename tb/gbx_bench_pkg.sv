// Hooks shared by the testbench and the store macro model
package gbx_bench_pkg;

  // Parity fault: the next write whose block bits match is stored with one bit flipped
  bit flip_armed = 0;
  logic [32:0] flip_match;
  int flip_bit = 20;
  int flips_done = 0;

  // Pin checks, by macro
  bit pin_checks_on = 0;
  int macro_count = 0;
  int read_phase [int];
  int write_phase [int];
  longint pin_reads = 0;
  longint pin_writes = 0;
  int pin_violations = 0;
  string pin_message;

  function automatic int register_macro();
    return macro_count++;
  endfunction

  function automatic void pin_violation(string message);
    if (pin_violations == 0) begin
      pin_message = message;
    end
    pin_violations++;
  endfunction

  // A bank is read only in pin cycles of one parity and written only in the other, so
  // every macro must keep its reads on one phase of its clock and its writes on the other.
  function automatic void note_access(int macro_id, bit write, int phase, string name);
    if (!pin_checks_on) begin
      return;
    end
    if (write) begin
      pin_writes++;
      if (read_phase.exists(macro_id) && read_phase[macro_id] == phase) begin
        pin_violation($sformatf("%s written in a read phase", name));
      end
      if (write_phase.exists(macro_id) && write_phase[macro_id] != phase) begin
        pin_violation($sformatf("%s written in both phases", name));
      end
      write_phase[macro_id] = phase;
    end else begin
      pin_reads++;
      if (write_phase.exists(macro_id) && write_phase[macro_id] == phase) begin
        pin_violation($sformatf("%s read in a write phase", name));
      end
      if (read_phase.exists(macro_id) && read_phase[macro_id] != phase) begin
        pin_violation($sformatf("%s read in both phases", name));
      end
      read_phase[macro_id] = phase;
    end
  endfunction

  // After a core reset the schedule counter starts again, so phases are learnt anew
  function automatic void restart_schedule();
    read_phase.delete();
    write_phase.delete();
  endfunction

  function automatic int macros_reading_in(int phase);
    int count;
    count = 0;
    foreach (read_phase[macro_id]) begin
      if (read_phase[macro_id] == phase) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
