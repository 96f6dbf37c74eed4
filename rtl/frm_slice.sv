// Slice partition: framing, alignment, overhead check and output of one OTUC slice.
module frm_slice (
  input  logic         core_clk,
  input  logic         div2_clk,
  input  logic         div4_clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic [127:0] in_data,
  input  logic         in_valid,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_locked,

  input  logic [8:0]   ring_in,
  output logic [8:0]   ring_out,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int FIFO_DEPTH = 2;

  logic         slice_rst_n;

  logic [255:0] pair_data;
  logic         pair_valid;
  logic [1:0]   arrivals;

  logic [255:0] window_low;
  logic [39:0]  window_high;
  logic         window_valid;
  logic         match_valid;
  logic         frame_found;
  logic         frame_pass;
  logic [4:0]   offset;
  logic [8:0]   position;
  logic         in_sync;
  logic         multiframe_aligned;
  logic         oof_event;
  logic         lom_event;
  logic         los_event;

  logic [255:0] aligned_data;
  logic         aligned_valid;
  logic         aligned_pass;
  logic [8:0]   aligned_position;

  logic         mfas_valid;
  logic [7:0]   mfas;
  logic         report_strobe;
  logic [7:0]   report_sm_bip;
  logic [7:0]   report_frame_bip;
  logic         report_chained;
  logic         oof_strobe;
  logic         lom_strobe;
  logic         los_strobe;

  logic         snap_take;
  logic         oof_seen;
  logic         lom_seen;
  logic         bip_seen;
  logic         los_seen;
  logic [15:0]  bip_errors;
  logic [15:0]  oof_count;
  logic [15:0]  frame_count;

  // Scan chains are stitched in layout, and scan_mode and scan_en only reach
  // the scan flops that layout inserts.
  assign scan_out = '0;

  // core family reset, last two of the four retiming stages
  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .retimed_rst_n (slice_rst_n)
  );

  slice_gearbox u_gearbox (
    .core_clk   (core_clk),
    .div2_clk   (div2_clk),
    .rst_n      (slice_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .pair_data  (pair_data),
    .pair_valid (pair_valid),
    .arrivals   (arrivals)
  );

  slice_framer u_framer (
    .clk                (div2_clk),
    .rst_n              (slice_rst_n),
    .window_low         (window_low),
    .window_high        (window_high),
    .window_valid       (window_valid),
    .arrivals           (arrivals),
    .position           (position),
    .mfas_valid         (mfas_valid),
    .mfas               (mfas),
    .match_valid        (match_valid),
    .frame_found        (frame_found),
    .frame_pass         (frame_pass),
    .offset             (offset),
    .in_sync            (in_sync),
    .multiframe_aligned (multiframe_aligned),
    .oof_event          (oof_event),
    .lom_event          (lom_event),
    .los_event          (los_event)
  );

  slice_aligner u_aligner (
    .clk              (div2_clk),
    .rst_n            (slice_rst_n),
    .pair_data        (pair_data),
    .pair_valid       (pair_valid),
    .window_low       (window_low),
    .window_high      (window_high),
    .window_valid     (window_valid),
    .offset           (offset),
    .match_valid      (match_valid),
    .frame_found      (frame_found),
    .frame_pass       (frame_pass),
    .position         (position),
    .aligned_data     (aligned_data),
    .aligned_valid    (aligned_valid),
    .aligned_pass     (aligned_pass),
    .aligned_position (aligned_position)
  );

  slice_oh_extract u_oh_extract (
    .clk              (div2_clk),
    .rst_n            (slice_rst_n),
    .aligned_data     (aligned_data),
    .aligned_valid    (aligned_valid),
    .aligned_pass     (aligned_pass),
    .aligned_position (aligned_position),
    .mfas_valid       (mfas_valid),
    .mfas             (mfas),
    .oof_event        (oof_event),
    .lom_event        (lom_event),
    .los_event        (los_event),
    .report_strobe    (report_strobe),
    .report_sm_bip    (report_sm_bip),
    .report_frame_bip (report_frame_bip),
    .report_chained   (report_chained),
    .oof_strobe       (oof_strobe),
    .lom_strobe       (lom_strobe),
    .los_strobe       (los_strobe)
  );

  slice_checker u_checker (
    .clk              (div4_clk),
    .rst_n            (slice_rst_n),
    .report_strobe    (report_strobe),
    .report_sm_bip    (report_sm_bip),
    .report_frame_bip (report_frame_bip),
    .report_chained   (report_chained),
    .oof_strobe       (oof_strobe),
    .lom_strobe       (lom_strobe),
    .los_strobe       (los_strobe),
    .snap_take        (snap_take),
    .oof_seen         (oof_seen),
    .lom_seen         (lom_seen),
    .bip_seen         (bip_seen),
    .los_seen         (los_seen),
    .bip_errors       (bip_errors),
    .oof_count        (oof_count),
    .frame_count      (frame_count)
  );

  // Multiframe alignment is cleared whenever the framer leaves SYNC, so it
  // alone gives the lock.
  slice_out_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_out_fifo (
    .write_clk   (div2_clk),
    .read_clk    (core_clk),
    .rst_n       (slice_rst_n),
    .write_data  (aligned_data),
    .write_valid (aligned_pass),
    .write_sof   (aligned_position == 9'd0),
    .locked      (multiframe_aligned),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_locked  (out_locked)
  );

  // The framer's live state and offset are div2 registers that the node
  // samples on div4_clk.
  slice_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .div4_clk       (div4_clk),
    .div4_rst_n     (slice_rst_n),
    .core_rst_n     (slice_rst_n),
    .snap_take      (snap_take),
    .alarm_sync     (in_sync),
    .alarm_mf_sync  (multiframe_aligned),
    .alarm_oof_seen (oof_seen),
    .alarm_lom_seen (lom_seen),
    .alarm_bip_seen (bip_seen),
    .alarm_los_seen (los_seen),
    .bip_errors     (bip_errors),
    .oof_count      (oof_count),
    .frame_count    (frame_count),
    .offset         (offset)
  );

endmodule
