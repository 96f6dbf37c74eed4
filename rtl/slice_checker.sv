// BIP-8 check, counters and alarms of one slice on div4_clk.
// Each frame report brings the BIP-8 of the frame before and the SM BIP-8 of
// the new frame, which is compared with the BIP-8 kept from the report before,
// so a frame is checked against the frame two later when all three were passed
// in a row. The seen bits are sticky and restart at snap_take, after the ring
// node has sampled them on the same edge.
module slice_checker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        report_strobe,
  input  logic [7:0]  report_sm_bip,
  input  logic [7:0]  report_frame_bip,
  input  logic        report_chained,
  input  logic        oof_strobe,
  input  logic        lom_strobe,
  input  logic        los_strobe,
  input  logic        snap_take,

  output logic        oof_seen,
  output logic        lom_seen,
  output logic        bip_seen,
  output logic        los_seen,
  output logic [15:0] bip_errors,
  output logic [15:0] oof_count,
  output logic [15:0] frame_count
);

  logic [7:0] history_bip;
  logic       history_valid;
  logic       bip_error;

  // BIP-8 compare
  assign bip_error = report_strobe && report_chained && history_valid && report_sm_bip != history_bip;

  always_ff @(posedge clk) begin
    if (report_strobe) begin
      history_bip <= report_frame_bip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else if (report_strobe) begin
      history_valid <= report_chained;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bip_errors <= 16'd0;
      oof_count <= 16'd0;
      frame_count <= 16'd0;
    end else begin
      if (bip_error && bip_errors != 16'hFFFF) begin
        bip_errors <= bip_errors + 16'd1;
      end
      if (oof_strobe && oof_count != 16'hFFFF) begin
        oof_count <= oof_count + 16'd1;
      end
      if (report_strobe) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // sticky alarms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oof_seen <= 1'b0;
      lom_seen <= 1'b0;
      bip_seen <= 1'b0;
      los_seen <= 1'b0;
    end else if (snap_take) begin
      oof_seen <= oof_strobe;
      lom_seen <= lom_strobe;
      bip_seen <= bip_error;
      los_seen <= los_strobe;
    end else begin
      oof_seen <= oof_seen || oof_strobe;
      lom_seen <= lom_seen || lom_strobe;
      bip_seen <= bip_seen || bip_error;
      los_seen <= los_seen || los_strobe;
    end
  end

endmodule
