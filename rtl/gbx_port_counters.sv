// Error and traffic counters of the port
module gbx_port_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crc_error,
  input  logic        lock_loss,
  input  logic        oh_miss,
  input  logic        omf_error,
  input  logic        overflow,
  input  logic [1:0]  written_blocks,
  output logic [15:0] crc_errors,
  output logic [15:0] lock_losses,
  output logic [15:0] oh_misses,
  output logic [15:0] omf_errors,
  output logic [15:0] overflows,
  output logic [31:0] blocks_written
);

  logic       crc_error_q;
  logic       lock_loss_q;
  logic       oh_miss_q;
  logic       omf_error_q;
  logic       overflow_q;
  logic [1:0] written_q;

  // Events are registered first, the buffer's full flag comes late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_q <= 1'b0;
      lock_loss_q <= 1'b0;
      oh_miss_q <= 1'b0;
      omf_error_q <= 1'b0;
      overflow_q <= 1'b0;
      written_q <= 2'b00;
    end else begin
      crc_error_q <= crc_error;
      lock_loss_q <= lock_loss;
      oh_miss_q <= oh_miss;
      omf_error_q <= omf_error;
      overflow_q <= overflow;
      written_q <= written_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= 16'd0;
      lock_losses <= 16'd0;
      oh_misses <= 16'd0;
      omf_errors <= 16'd0;
      overflows <= 16'd0;
      blocks_written <= 32'd0;
    end else begin
      if (crc_error_q && crc_errors != 16'hFFFF) begin
        crc_errors <= crc_errors + 16'd1;
      end

      if (lock_loss_q && lock_losses != 16'hFFFF) begin
        lock_losses <= lock_losses + 16'd1;
      end

      if (oh_miss_q && oh_misses != 16'hFFFF) begin
        oh_misses <= oh_misses + 16'd1;
      end

      if (omf_error_q && omf_errors != 16'hFFFF) begin
        omf_errors <= omf_errors + 16'd1;
      end

      if (overflow_q && overflows != 16'hFFFF) begin
        overflows <= overflows + 16'd1;
      end

      blocks_written <= blocks_written + 32'(written_q[0]) + 32'(written_q[1]);
    end
  end

endmodule
