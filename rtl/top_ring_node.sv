// Register ring node of the top (hop 0): slice enables, slot map, status and core counters.
// An apply copies SLICE_ENABLE and the slot map into a held copy, which core_clk loads
// into cfg_enable and cfg_slot_map through a four-phase handshake. A snapshot request
// crosses the same way, core_clk samples the sticky flags and counters and clears the
// flags, and the ring side copies the held sample when it sees the acknowledge.
// An apply starts by itself whenever the core copy is invalid and the core family is out of reset.
//
// Crossings:
//   apply request, ring to core             synchroniser (u_apply_core.u_req_sync)
//   held_enable, held_slot_map, held_realign
//     into cfg_enable, cfg_slot_map, cfg_realign  qualified by the synchronized request
//   apply acknowledge, core to ring         synchroniser (u_apply.u_ack_sync)
//   snapshot request, ring to core          synchroniser (u_snapshot_core.u_req_sync)
//   snapshot acknowledge, core to ring      synchroniser (u_snapshot.u_ack_sync)
//   capture_* (core) into snapshot_*        qualified by the synchronized acknowledge
//   core_ready, core to ring                synchroniser (u_ready_sync)
//   cfg_valid, core to ring                 synchroniser (u_valid_sync)
//   core_needs_load, core to ring           synchroniser (u_reload_sync)
module top_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [7:0]   cfg_enable,
  output logic [159:0] cfg_slot_map,
  output logic         cfg_valid,
  output logic         cfg_load,
  output logic         cfg_realign,
  input  logic [7:0]   st_active,
  input  logic         st_running,
  input  logic [7:0]   ev_skew_error,
  input  logic [7:0]   ev_misalign,
  input  logic [7:0]   ev_left,
  input  logic         ev_align,
  input  logic         ev_map_applied,
  input  logic         ev_starved,
  input  logic [3:0]   ev_words
);

  localparam logic [15:0] NODE_ID = 16'hBF01;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_SLICE_ENABLE = 8'h01;
  localparam logic [7:0] ADDR_CONTROL      = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_ACTIVE       = 8'h04;
  localparam logic [7:0] ADDR_SKEW_ERROR   = 8'h05;
  localparam logic [7:0] ADDR_MISALIGN     = 8'h06;
  localparam logic [7:0] ADDR_LEFT         = 8'h07;
  localparam logic [7:0] ADDR_EVENTS       = 8'h08;
  localparam logic [7:0] ADDR_ALIGN_COUNT  = 8'h09;
  localparam logic [7:0] ADDR_WORDS_HI     = 8'h0A;
  localparam logic [7:0] ADDR_WORDS_LO     = 8'h0B;
  localparam logic [7:0] ADDR_SLOT_MAP     = 8'h10;

  localparam int SLOT_MAP_WORDS = 10;

  logic         reset_n;
  logic [7:0]   read_address;
  logic [15:0]  read_data;
  logic         write_strobe;
  logic [7:0]   write_address;
  logic [15:0]  write_data;

  logic         write_control;
  logic         write_status;

  logic [7:0]   slice_enable;
  logic [159:0] slot_map;

  logic         core_ready;
  logic [6:0]   ready_count;
  logic         core_needs_load;
  logic         core_ready_ring;
  logic         config_valid_ring;
  logic         needs_load_ring;
  logic         core_in_reset;

  logic         apply_start;
  logic         apply_launch;
  logic         apply_refused;
  logic         apply_busy;
  logic         apply_req;
  logic         apply_take;
  logic         apply_ack;
  logic [7:0]   held_enable;
  logic [159:0] held_slot_map;
  logic         held_realign;

  logic         snapshot_start;
  logic         snapshot_done;
  logic         snapshot_refused;
  logic         snapshot_busy;
  logic         snapshot_req;
  logic         snapshot_take;
  logic         snapshot_ack;

  logic [7:0]   active_core;
  logic         running_core;
  logic [7:0]   skew_error_core;
  logic [7:0]   misalign_core;
  logic [7:0]   left_core;
  logic         align_core;
  logic         map_applied_core;
  logic         starved_core;
  logic [3:0]   words_core;

  logic [7:0]   skew_error_seen;
  logic [7:0]   misalign_seen;
  logic [7:0]   left_seen;
  logic [2:0]   events_seen;
  logic [15:0]  align_count;
  logic [15:0]  align_count_next;
  logic [31:0]  words_count;
  logic [31:0]  words_count_next;

  logic [8:0]   capture_active;
  logic [7:0]   capture_skew_error;
  logic [7:0]   capture_misalign;
  logic [7:0]   capture_left;
  logic [2:0]   capture_events;
  logic [15:0]  capture_align_count;
  logic [31:0]  capture_words;

  logic [8:0]   snapshot_active;
  logic [7:0]   snapshot_skew_error;
  logic [7:0]   snapshot_misalign;
  logic [7:0]   snapshot_left;
  logic [2:0]   snapshot_events;
  logic [15:0]  snapshot_align_count;
  logic [31:0]  snapshot_words;

  logic         apply_refused_seen;
  logic         snap_refused_seen;
  logic         core_reset_seen;
  logic         ring_reset_seen;
  logic [7:0]   status;

  // ring protocol
  ring_port u_port (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .reset_n       (reset_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign write_control = write_strobe && write_address == ADDR_CONTROL;
  assign write_status = write_strobe && write_address == ADDR_STATUS;

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      slice_enable <= 8'hFF;
    end else if (write_strobe && write_address == ADDR_SLICE_ENABLE) begin
      slice_enable <= write_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      slot_map <= {160{1'b1}};
    end else begin
      for (int word = 0; word < SLOT_MAP_WORDS; word++) begin
        if (write_strobe && write_address == ADDR_SLOT_MAP + 8'(word)) begin
          slot_map[16*word +: 16] <= write_data;
        end
      end
    end
  end

  // core family reset, stretched
  // core_ready stays low for 128 core cycles (114 ns) after the reset ends. The ring side
  // then sees even the shortest reset, and has dropped every request that was pending
  // across it before the core side serves again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_count <= 7'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 7'd1;
      core_ready <= ready_count == 7'd127;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_needs_load <= 1'b0;
    end else begin
      core_needs_load <= core_ready && !cfg_valid && !apply_take;
    end
  end

  frm_sync u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_ring)
  );

  frm_sync u_valid_sync (
    .clk (ring_clk),
    .d   (cfg_valid),
    .q   (config_valid_ring)
  );

  frm_sync u_reload_sync (
    .clk (ring_clk),
    .d   (core_needs_load),
    .q   (needs_load_ring)
  );

  assign core_in_reset = !core_ready_ring;

  // apply handshake
  // The automatic reload follows a separate needs-load flag rather than cfg_valid, because
  // cfg_valid falls on the same edge as core_ready and the two synchronizers may resolve
  // a cycle apart, which would start a reload into a core that is entering reset.
  assign apply_start = (write_control && (write_data[0] || write_data[1])) || (needs_load_ring && !core_in_reset);

  ring_handshake u_apply (
    .clk           (ring_clk),
    .reset_n       (reset_n),
    .start         (apply_start),
    .core_in_reset (core_in_reset),
    .launch        (apply_launch),
    .done          (),
    .refused       (apply_refused),
    .busy          (apply_busy),
    .req           (apply_req),
    .ack           (apply_ack)
  );

  // held copy
  // The held copy has no reset. A ring reset can drop the request just as the core side
  // takes it, and a reset copy would then load zeros into the running configuration.
  always_ff @(posedge ring_clk) begin
    if (apply_launch) begin
      held_enable <= slice_enable;
      held_slot_map <= slot_map;
      held_realign <= write_control && write_data[1];
    end
  end

  core_handshake u_apply_core (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .ready   (core_ready),
    .req     (apply_req),
    .take    (apply_take),
    .ack     (apply_ack)
  );

  // core copy of the configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 8'd0;
      cfg_slot_map <= 160'd0;
      cfg_valid <= 1'b0;
      cfg_load <= 1'b0;
      cfg_realign <= 1'b0;
    end else begin
      if (apply_take) begin
        cfg_enable <= held_enable;
        cfg_slot_map <= held_slot_map;
        cfg_valid <= 1'b1;
      end
      cfg_load <= apply_take;
      cfg_realign <= apply_take && held_realign;
    end
  end

  // core status inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_core <= 8'd0;
      running_core <= 1'b0;
      skew_error_core <= 8'd0;
      misalign_core <= 8'd0;
      left_core <= 8'd0;
      align_core <= 1'b0;
      map_applied_core <= 1'b0;
      starved_core <= 1'b0;
      words_core <= 4'd0;
    end else begin
      active_core <= st_active;
      running_core <= st_running;
      skew_error_core <= ev_skew_error;
      misalign_core <= ev_misalign;
      left_core <= ev_left;
      align_core <= ev_align;
      map_applied_core <= ev_map_applied;
      starved_core <= ev_starved;
      words_core <= ev_words;
    end
  end

  // sticky flags and counters
  assign align_count_next = align_count + {15'd0, align_core};
  assign words_count_next = words_count + {28'd0, words_core};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skew_error_seen <= 8'd0;
      misalign_seen <= 8'd0;
      left_seen <= 8'd0;
      events_seen <= 3'd0;
      align_count <= 16'd0;
      words_count <= 32'd0;
    end else begin
      if (snapshot_take) begin
        skew_error_seen <= 8'd0;
        misalign_seen <= 8'd0;
        left_seen <= 8'd0;
        events_seen <= 3'd0;
      end else begin
        skew_error_seen <= skew_error_seen | skew_error_core;
        misalign_seen <= misalign_seen | misalign_core;
        left_seen <= left_seen | left_core;
        events_seen <= events_seen | {starved_core, map_applied_core, align_core};
      end
      align_count <= align_count_next;
      words_count <= words_count_next;
    end
  end

  // snapshot handshake
  assign snapshot_start = write_control && write_data[2];

  ring_handshake u_snapshot (
    .clk           (ring_clk),
    .reset_n       (reset_n),
    .start         (snapshot_start),
    .core_in_reset (core_in_reset),
    .launch        (),
    .done          (snapshot_done),
    .refused       (snapshot_refused),
    .busy          (snapshot_busy),
    .req           (snapshot_req),
    .ack           (snapshot_ack)
  );

  core_handshake u_snapshot_core (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .ready   (core_ready),
    .req     (snapshot_req),
    .take    (snapshot_take),
    .ack     (snapshot_ack)
  );

  // core sample
  // Events of the sampling cycle go into the sample, and the counters are sampled with
  // that cycle's increment, so the flags and counts of one snapshot agree. The sample has
  // no reset, so a core reset that meets the ring side's copy cannot change it under the copy.
  always_ff @(posedge core_clk) begin
    if (snapshot_take) begin
      capture_active <= {running_core, active_core};
      capture_skew_error <= skew_error_seen | skew_error_core;
      capture_misalign <= misalign_seen | misalign_core;
      capture_left <= left_seen | left_core;
      capture_events <= events_seen | {starved_core, map_applied_core, align_core};
      capture_align_count <= align_count_next;
      capture_words <= words_count_next;
    end
  end

  // ring copy, qualified by the synchronized acknowledge
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snapshot_active <= 9'd0;
      snapshot_skew_error <= 8'd0;
      snapshot_misalign <= 8'd0;
      snapshot_left <= 8'd0;
      snapshot_events <= 3'd0;
      snapshot_align_count <= 16'd0;
      snapshot_words <= 32'd0;
    end else if (snapshot_done) begin
      snapshot_active <= capture_active;
      snapshot_skew_error <= capture_skew_error;
      snapshot_misalign <= capture_misalign;
      snapshot_left <= capture_left;
      snapshot_events <= capture_events;
      snapshot_align_count <= capture_align_count;
      snapshot_words <= capture_words;
    end
  end

  // sticky status
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      apply_refused_seen <= 1'b0;
      snap_refused_seen <= 1'b0;
      core_reset_seen <= 1'b0;
      ring_reset_seen <= 1'b1;
    end else begin
      apply_refused_seen <= apply_refused || (apply_refused_seen && !(write_status && write_data[1]));
      snap_refused_seen <= snapshot_refused || (snap_refused_seen && !(write_status && write_data[3]));
      core_reset_seen <= core_in_reset || (core_reset_seen && !(write_status && write_data[4]));
      ring_reset_seen <= ring_reset_seen && !(write_status && write_data[5]);
    end
  end

  assign status = {config_valid_ring, core_in_reset, ring_reset_seen, core_reset_seen, snap_refused_seen, snapshot_busy, apply_refused_seen, apply_busy};

  // register read
  always_comb begin
    case (read_address)
      ADDR_ID:           read_data = NODE_ID;
      ADDR_SLICE_ENABLE: read_data = {8'd0, slice_enable};
      ADDR_STATUS:       read_data = {8'd0, status};
      ADDR_ACTIVE:       read_data = {7'd0, snapshot_active};
      ADDR_SKEW_ERROR:   read_data = {8'd0, snapshot_skew_error};
      ADDR_MISALIGN:     read_data = {8'd0, snapshot_misalign};
      ADDR_LEFT:         read_data = {8'd0, snapshot_left};
      ADDR_EVENTS:       read_data = {13'd0, snapshot_events};
      ADDR_ALIGN_COUNT:  read_data = snapshot_align_count;
      ADDR_WORDS_HI:     read_data = snapshot_words[31:16];
      ADDR_WORDS_LO:     read_data = snapshot_words[15:0];
      default:           read_data = 16'd0;
    endcase
    for (int word = 0; word < SLOT_MAP_WORDS; word++) begin
      if (read_address == ADDR_SLOT_MAP + 8'(word)) begin
        read_data = slot_map[16*word +: 16];
      end
    end
  end

endmodule
