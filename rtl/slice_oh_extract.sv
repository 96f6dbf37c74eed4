// Row overhead capture, BIP-8 of the passed frames, and the hand-over to div4_clk.
// BIP-8 covers every payload byte and bytes 14 and 15 of each row overhead word.
// At the first word of a passed frame we report its SM BIP-8 byte, the BIP-8 of
// the frame before, and whether that frame was passed whole just before it. The
// report and the framer's events are held for two div2 cycles, so div4_clk
// sees each of them once.
module slice_oh_extract (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] aligned_data,
  input  logic         aligned_valid,
  input  logic         aligned_pass,
  input  logic [8:0]   aligned_position,

  output logic         mfas_valid,
  output logic [7:0]   mfas,

  input  logic         oof_event,
  input  logic         lom_event,
  input  logic         los_event,

  output logic         report_strobe,
  output logic [7:0]   report_sm_bip,
  output logic [7:0]   report_frame_bip,
  output logic         report_chained,
  output logic         oof_strobe,
  output logic         lom_strobe,
  output logic         los_strobe
);

  // 32-byte positions of the row overhead words
  localparam logic [8:0] ROW_1_POSITION = 9'd0;
  localparam logic [8:0] ROW_2_POSITION = 9'd119;
  localparam logic [8:0] ROW_3_POSITION = 9'd239;
  localparam logic [8:0] ROW_4_POSITION = 9'd358;
  localparam logic [8:0] LAST_POSITION = 9'd477;

  logic       frame_start;
  logic       overhead_low;
  logic       overhead_high;
  logic [7:0] parity_head;
  logic [7:0] parity_opu_overhead;
  logic [7:0] parity_body;
  logic [7:0] parity_tail;
  logic [7:0] word_parity;
  logic [7:0] frame_bip;
  logic       frame_complete;
  logic       report_last;
  logic       oof_last;
  logic       lom_last;
  logic       los_last;

  assign frame_start = aligned_pass && aligned_position == ROW_1_POSITION;

  // rows 1 and 3 fill the lower half of a word, rows 2 and 4 the upper half
  assign overhead_low = aligned_position == ROW_1_POSITION || aligned_position == ROW_3_POSITION;
  assign overhead_high = aligned_position == ROW_2_POSITION || aligned_position == ROW_4_POSITION;

  // overhead capture
  assign mfas_valid = frame_start;
  assign mfas = aligned_data[55:48];

  // byte parity by group
  always_comb begin
    parity_head = 8'd0;
    parity_body = 8'd0;
    for (int j = 0; j < 14; j++) begin
      parity_head = parity_head ^ aligned_data[8*j +: 8];
      parity_body = parity_body ^ aligned_data[128 + 8*j +: 8];
    end
  end

  assign parity_opu_overhead = aligned_data[119:112] ^ aligned_data[127:120];
  assign parity_tail = aligned_data[247:240] ^ aligned_data[255:248];
  assign word_parity = parity_opu_overhead ^ parity_tail ^ (overhead_low ? 8'd0 : parity_head) ^ (overhead_high ? 8'd0 : parity_body);

  // frame BIP-8
  always_ff @(posedge clk) begin
    if (aligned_pass) begin
      if (frame_start) begin
        frame_bip <= word_parity;
      end else begin
        frame_bip <= frame_bip ^ word_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_complete <= 1'b0;
    end else if (aligned_valid) begin
      frame_complete <= aligned_pass && aligned_position == LAST_POSITION;
    end
  end

  // per-frame report
  always_ff @(posedge clk) begin
    if (frame_start) begin
      report_sm_bip <= aligned_data[71:64];
      report_frame_bip <= frame_bip;
      report_chained <= frame_complete;
    end
  end

  // two-cycle strobes into div4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_last <= 1'b0;
      report_strobe <= 1'b0;
      oof_last <= 1'b0;
      oof_strobe <= 1'b0;
      lom_last <= 1'b0;
      lom_strobe <= 1'b0;
      los_last <= 1'b0;
      los_strobe <= 1'b0;
    end else begin
      report_last <= frame_start;
      report_strobe <= frame_start || report_last;
      oof_last <= oof_event;
      oof_strobe <= oof_event || oof_last;
      lom_last <= lom_event;
      lom_strobe <= lom_event || lom_last;
      los_last <= los_event;
      los_strobe <= los_event || los_last;
    end
  end

endmodule
