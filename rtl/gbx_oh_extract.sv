// Overhead field extraction
//
// Blocks 1 and 2 of a frame are parked until block 3 has been checked, and their fields are
// taken over only when the frame's CRC-16 passed. The PHY map byte and the calendar slots are
// numbered by frame, so they need multiframe lock as well. The raw C, CR and CA of every frame
// are kept apart for the elastic buffer words, whatever the CRC says.
module gbx_oh_extract (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             oh_present,
  input  logic [2:0]       oh_index,
  input  logic             oh_found,
  input  logic [4:0]       oh_frame,
  input  logic             oh_multiframe,
  input  logic [65:0]      oh_block,
  input  logic             check_done,
  input  logic             crc_bad,
  output logic             frame_c,
  output logic             frame_cr,
  output logic             frame_ca,
  output logic             calendar_select,
  output logic             switch_request,
  output logic             switch_acknowledge,
  output logic             remote_fault,
  output logic [19:0]      group_number,
  output logic [7:0]       instance_number,
  output logic [255:0]     phy_map,
  output logic [9:0][15:0] calendar_a,
  output logic [9:0][15:0] calendar_b
);

  // Block 1, parked
  logic        pending_found;
  logic        pending_c;
  logic        pending_rpf;
  logic [19:0] pending_group;

  // Block 2, parked
  logic [7:0]  pending_phy;
  logic [7:0]  pending_instance;
  logic [15:0] pending_client_a;
  logic [15:0] pending_client_b;
  logic        pending_cr;
  logic        pending_ca;
  logic [4:0]  pending_frame;
  logic        pending_multiframe;

  logic first_block;
  logic second_block;
  logic commit;
  logic commit_numbered;

  assign first_block = oh_present && oh_index == 3'd0;
  assign second_block = oh_present && oh_index == 3'd1;
  assign commit = check_done && !crc_bad && pending_found;
  assign commit_numbered = commit && pending_multiframe;

  // Parking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_found <= 1'b0;
    end else if (first_block) begin
      pending_found <= oh_found;
    end
  end

  always_ff @(posedge clk) begin
    if (first_block) begin
      pending_c <= oh_block[10];
      pending_rpf <= oh_block[12];
      pending_group <= oh_block[33:14];
    end

    if (second_block) begin
      pending_phy <= oh_block[9:2];
      pending_instance <= oh_block[17:10];
      pending_client_a <= oh_block[33:18];
      pending_client_b <= oh_block[49:34];
      pending_cr <= oh_block[50];
      pending_ca <= oh_block[51];
      pending_frame <= oh_frame;
      pending_multiframe <= oh_multiframe;
    end
  end

  // Raw C, CR and CA of the current frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_c <= 1'b0;
      frame_cr <= 1'b0;
      frame_ca <= 1'b0;
    end else begin
      if (first_block && oh_found) begin
        frame_c <= oh_block[10];
      end

      if (second_block) begin
        frame_cr <= oh_block[50];
        frame_ca <= oh_block[51];
      end
    end
  end

  // Fields from frames that passed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_select <= 1'b0;
      switch_request <= 1'b0;
      switch_acknowledge <= 1'b0;
      remote_fault <= 1'b0;
      group_number <= 20'd0;
      instance_number <= 8'd0;
      phy_map <= '0;
      calendar_a <= '0;
      calendar_b <= '0;
    end else begin
      if (commit) begin
        calendar_select <= pending_c;
        switch_request <= pending_cr;
        switch_acknowledge <= pending_ca;
        remote_fault <= pending_rpf;
        group_number <= pending_group;
        instance_number <= pending_instance;
      end

      for (int k = 0; k < 32; k++) begin
        if (commit_numbered && pending_frame == 5'(k)) begin
          phy_map[8*k +: 8] <= pending_phy;
        end
      end

      for (int k = 0; k < 10; k++) begin
        if (commit_numbered && pending_frame == 5'(k)) begin
          calendar_a[k] <= pending_client_a;
          calendar_b[k] <= pending_client_b;
        end
      end
    end
  end

endmodule
