// Keep masks of the reads. The mask of a read depends only on its frame position, the
// predicted OMFI and the applied slot map, so it is formed in the cycle in which the read
// is decided and travels beside the read to the compaction steps, with a count for each
// group. A slot map that the ring node loads while slices are active waits for the
// next frame start with predicted OMFI 0.
module slot_mask (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [159:0] cfg_slot_map,
  input  logic         cfg_load,
  input  logic         cfg_realign,

  input  logic         running,
  input  logic         advance,
  input  logic [9:0]   read_position,
  input  logic [4:0]   read_omfi,
  input  logic         align_load,
  input  logic [4:0]   align_omfi,
  input  logic [7:0]   read_enable,
  input  logic         read_first,

  output logic [7:0]   keep,
  output logic [2:0]   keep_count_west,
  output logic [2:0]   keep_count_east,
  output logic         group_oh,
  output logic         group_first,
  output logic         map_applied
);

  localparam logic [9:0] ROW_2_POSITION = 10'd239;
  localparam logic [9:0] ROW_3_POSITION = 10'd478;
  localparam logic [9:0] ROW_4_POSITION = 10'd717;

  // applied map
  logic [159:0] map;
  logic         map_pending;
  logic         apply_now;
  logic         apply_at_read;

  // slot of the next payload word
  logic [19:0]  slot;
  logic [19:0]  slot_start;
  logic         overhead;
  logic [7:0]   mask;

  // read address stage (edge -1 and 0)
  logic [7:0]   mask_issue;
  logic         oh_issue;
  logic         map_first_issue;
  logic [7:0]   keep_address;
  logic         oh_address;
  logic         first_address;

  // SRAM access stage (edge 1)
  logic [7:0]   keep_access;
  logic [2:0]   count_west_access;
  logic [2:0]   count_east_access;
  logic         oh_access;
  logic         first_access;

  // read data stage (edge 2)
  logic         oh_data;
  logic         first_data;

  // map apply
  // An apply in the cycle of the OMFI 0 frame start stays pending, as the newer map
  // replaces the one that would have taken effect there.
  assign apply_now = cfg_load && (!running || cfg_realign);
  assign apply_at_read = map_pending && !cfg_load && advance && read_position == 10'd0 && read_omfi == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= 160'd0;
      map_pending <= 1'b0;
      map_applied <= 1'b0;
    end else begin
      if (apply_now || apply_at_read) begin
        map <= cfg_slot_map;
      end
      if (cfg_load) begin
        map_pending <= !apply_now;
      end else if (apply_at_read) begin
        map_pending <= 1'b0;
      end
      map_applied <= apply_now || apply_at_read;
    end
  end

  // Payload word 0 of the frame with OMFI k is slot 12k mod 20, and a frame's 952
  // payload words move the slot by 12, so the slot simply steps on from frame to frame.
  always_comb begin
    case (align_omfi)
      5'd0, 5'd5, 5'd10, 5'd15: slot_start = 20'd1 << 0;
      5'd1, 5'd6, 5'd11, 5'd16: slot_start = 20'd1 << 12;
      5'd2, 5'd7, 5'd12, 5'd17: slot_start = 20'd1 << 4;
      5'd3, 5'd8, 5'd13, 5'd18: slot_start = 20'd1 << 16;
      default: slot_start = 20'd1 << 8;
    endcase
  end

  assign overhead = read_position == 10'd0
                    || read_position == ROW_2_POSITION
                    || read_position == ROW_3_POSITION
                    || read_position == ROW_4_POSITION;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 20'd1;
    end else if (align_load) begin
      slot <= slot_start;
    end else if (advance && !overhead) begin
      slot <= {slot[18:0], slot[19]};
    end
  end

  // mask of the next read
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      mask[s] = overhead || (map[20*s +: 20] & slot) != 20'd0;
    end
  end

  // The mask is taken every cycle, so at the edge that registers a read it holds that read's mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_issue <= 8'd0;
      oh_issue <= 1'b0;
      map_first_issue <= 1'b0;
      keep_address <= 8'd0;
      oh_address <= 1'b0;
      first_address <= 1'b0;
    end else begin
      mask_issue <= mask;
      oh_issue <= overhead;
      map_first_issue <= apply_at_read;
      keep_address <= mask_issue & read_enable;
      oh_address <= oh_issue;
      first_address <= read_first || map_first_issue;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_access <= 8'd0;
      count_west_access <= 3'd0;
      count_east_access <= 3'd0;
      oh_access <= 1'b0;
      first_access <= 1'b0;
    end else begin
      keep_access <= keep_address;
      count_west_access <= 3'(keep_address[0]) + 3'(keep_address[1]) + 3'(keep_address[2]) + 3'(keep_address[3]);
      count_east_access <= 3'(keep_address[4]) + 3'(keep_address[5]) + 3'(keep_address[6]) + 3'(keep_address[7]);
      oh_access <= oh_address;
      first_access <= first_address;
    end
  end

  // beside the read data, and the markers beside the group step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 8'd0;
      keep_count_west <= 3'd0;
      keep_count_east <= 3'd0;
      oh_data <= 1'b0;
      first_data <= 1'b0;
      group_oh <= 1'b0;
      group_first <= 1'b0;
    end else begin
      keep <= keep_access;
      keep_count_west <= count_west_access;
      keep_count_east <= count_east_access;
      oh_data <= oh_access;
      first_data <= first_access;
      group_oh <= oh_data;
      group_first <= first_data;
    end
  end

endmodule
