// Register ring node of a slice (hops 1 to 8): status, alarms and checker counters.
// A snapshot request crosses into div4_clk by a four-phase handshake. The div4 side
// samples the checker's alarms and counters with the snap_take pulse and raises the
// acknowledge, and the ring side copies the held sample into its own registers when
// it sees that acknowledge, so reads always return a complete snapshot.
//
// Crossings:
//   snapshot request, ring to div4      synchroniser (u_snapshot_core.u_req_sync)
//   snapshot acknowledge, div4 to ring  synchroniser (u_snapshot.u_ack_sync)
//   core_ready, div4 to ring            synchroniser (u_ready_sync)
//   capture_* (div4) into snapshot_*    qualified by the synchronized acknowledge
module slice_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  input  logic        div4_clk,
  input  logic        div4_rst_n,
  input  logic        core_rst_n,
  output logic        snap_take,
  input  logic        alarm_sync,
  input  logic        alarm_mf_sync,
  input  logic        alarm_oof_seen,
  input  logic        alarm_lom_seen,
  input  logic        alarm_bip_seen,
  input  logic        alarm_los_seen,
  input  logic [15:0] bip_errors,
  input  logic [15:0] oof_count,
  input  logic [15:0] frame_count,
  input  logic [4:0]  offset
);

  localparam logic [15:0] NODE_ID = 16'h5C01;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h03;
  localparam logic [7:0] ADDR_ALARMS      = 8'h04;
  localparam logic [7:0] ADDR_BIP_ERRORS  = 8'h05;
  localparam logic [7:0] ADDR_OOF_COUNT   = 8'h06;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h07;
  localparam logic [7:0] ADDR_OFFSET      = 8'h08;

  logic        reset_n;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  logic        write_control;
  logic        write_status;

  logic        core_ready;
  logic [4:0]  ready_count;
  logic        core_ready_ring;
  logic        core_in_reset;

  logic        snapshot_start;
  logic        snapshot_done;
  logic        snapshot_refused;
  logic        snapshot_busy;
  logic        snapshot_req;
  logic        snapshot_ack;

  logic [5:0]  capture_alarms;
  logic [15:0] capture_bip_errors;
  logic [15:0] capture_oof_count;
  logic [15:0] capture_frame_count;
  logic [4:0]  capture_offset;

  logic [5:0]  snapshot_alarms;
  logic [15:0] snapshot_bip_errors;
  logic [15:0] snapshot_oof_count;
  logic [15:0] snapshot_frame_count;
  logic [4:0]  snapshot_offset;

  logic        snap_refused_seen;
  logic        core_reset_seen;
  logic        ring_reset_seen;
  logic [7:0]  status;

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

  // core family reset, stretched
  // core_ready stays low for 32 div4 cycles (114 ns) after the reset ends. The ring side
  // then sees even the shortest reset, and has dropped every request that was pending
  // across it before the div4 side serves again.
  always_ff @(posedge div4_clk) begin
    if (!core_rst_n) begin
      ready_count <= 5'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      core_ready <= ready_count == 5'd31;
    end
  end

  frm_sync u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_ring)
  );

  assign core_in_reset = !core_ready_ring;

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
    .clk     (div4_clk),
    .reset_n (div4_rst_n),
    .ready   (core_ready),
    .req     (snapshot_req),
    .take    (snap_take),
    .ack     (snapshot_ack)
  );

  // div4 sample
  // The sample has no reset, so a core reset that meets the ring side's copy cannot
  // change it under the copy.
  always_ff @(posedge div4_clk) begin
    if (snap_take) begin
      capture_alarms <= {alarm_los_seen, alarm_bip_seen, alarm_lom_seen, alarm_oof_seen, alarm_mf_sync, alarm_sync};
      capture_bip_errors <= bip_errors;
      capture_oof_count <= oof_count;
      capture_frame_count <= frame_count;
      capture_offset <= offset;
    end
  end

  // ring copy, qualified by the synchronized acknowledge
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snapshot_alarms <= 6'd0;
      snapshot_bip_errors <= 16'd0;
      snapshot_oof_count <= 16'd0;
      snapshot_frame_count <= 16'd0;
      snapshot_offset <= 5'd0;
    end else if (snapshot_done) begin
      snapshot_alarms <= capture_alarms;
      snapshot_bip_errors <= capture_bip_errors;
      snapshot_oof_count <= capture_oof_count;
      snapshot_frame_count <= capture_frame_count;
      snapshot_offset <= capture_offset;
    end
  end

  // sticky status
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snap_refused_seen <= 1'b0;
      core_reset_seen <= 1'b0;
      ring_reset_seen <= 1'b1;
    end else begin
      snap_refused_seen <= snapshot_refused || (snap_refused_seen && !(write_status && write_data[3]));
      core_reset_seen <= core_in_reset || (core_reset_seen && !(write_status && write_data[4]));
      ring_reset_seen <= ring_reset_seen && !(write_status && write_data[5]);
    end
  end

  assign status = {1'b0, core_in_reset, ring_reset_seen, core_reset_seen, snap_refused_seen, snapshot_busy, 2'b00};

  // register read
  always_comb begin
    case (read_address)
      ADDR_ID:          read_data = NODE_ID;
      ADDR_STATUS:      read_data = {8'd0, status};
      ADDR_ALARMS:      read_data = {10'd0, snapshot_alarms};
      ADDR_BIP_ERRORS:  read_data = snapshot_bip_errors;
      ADDR_OOF_COUNT:   read_data = snapshot_oof_count;
      ADDR_FRAME_COUNT: read_data = snapshot_frame_count;
      ADDR_OFFSET:      read_data = {11'd0, snapshot_offset};
      default:          read_data = 16'd0;
    endcase
  end

endmodule
