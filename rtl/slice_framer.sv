// Frame and multiframe alignment of one slice on div2_clk.
// Each 32-byte word is searched for the FAS at all 32 byte offsets, with the
// pattern running into the next word, and the matches are registered before
// the state machine uses them. HUNT takes the lowest matching offset, PRESYNC
// confirms it 478 words later, and SYNC falls back to HUNT after five errored
// FAS in a row or at loss of input. Each frame is passed or dropped whole at
// its first word, and multiframe alignment follows the MFAS of passed frames.
module slice_framer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] window_low,
  input  logic [39:0]  window_high,
  input  logic         window_valid,
  input  logic [1:0]   arrivals,

  input  logic [8:0]   position,
  input  logic         mfas_valid,
  input  logic [7:0]   mfas,

  output logic         match_valid,
  output logic         frame_found,
  output logic         frame_pass,
  output logic [4:0]   offset,
  output logic         in_sync,
  output logic         multiframe_aligned,
  output logic         oof_event,
  output logic         lom_event,
  output logic         los_event
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    SYNC    = 2'd2
  } state_t;

  localparam int FAS_ERRORS_TO_HUNT = 5;
  localparam int MFAS_ERRORS_TO_LOSS = 5;

  logic [295:0] window;
  logic [36:0]  byte_is_f6;
  logic [36:0]  byte_is_28;
  logic [31:0]  match;
  logic [31:0]  match_q;
  logic         found;
  logic [4:0]   found_offset;
  logic         fas_ok;
  logic         frame_start;

  state_t       state;
  state_t       state_next;
  logic [2:0]   fas_errors;
  logic [2:0]   fas_errors_next;
  logic         pass_held;
  logic         oof_now;

  logic [1:0]   arrivals_q;
  logic [6:0]   idle_cycles;
  logic [6:0]   idle_older;
  logic [6:0]   idle_next;
  logic         los_now;

  logic [7:0]   mfas_expected;
  logic [2:0]   mfas_errors;
  logic         mfas_seen;
  logic         mfas_lost;

  // FAS search
  assign window = {window_high, window_low};

  always_comb begin
    for (int j = 0; j < 37; j++) begin
      byte_is_f6[j] = window[8*j +: 8] == 8'hF6;
      byte_is_28[j] = window[8*j +: 8] == 8'h28;
    end
  end

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      match[o] = (&byte_is_f6[o +: 3]) & (&byte_is_28[o + 3 +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= window_valid;
    end
  end

  // lowest matching offset
  assign found = |match_q;

  always_comb begin
    found_offset = 5'd0;
    for (int o = 31; o >= 0; o--) begin
      if (match_q[o]) begin
        found_offset = 5'(o);
      end
    end
  end

  assign fas_ok = match_q[offset];
  assign frame_start = position == 9'd0;

  // loss of input
  // Each div2 cycle brings the last two core samples of in_valid, registered
  // first to keep the core to div2 path short. The older one is counted first,
  // so an idle run that reaches 64 just before a new word is still declared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals_q <= 2'd0;
    end else begin
      arrivals_q <= arrivals;
    end
  end

  always_comb begin
    if (arrivals_q[0]) begin
      idle_older = 7'd0;
    end else if (idle_cycles[6]) begin
      idle_older = idle_cycles;
    end else begin
      idle_older = idle_cycles + 7'd1;
    end
  end

  always_comb begin
    if (arrivals_q[1]) begin
      idle_next = 7'd0;
    end else if (idle_older[6]) begin
      idle_next = idle_older;
    end else begin
      idle_next = idle_older + 7'd1;
    end
  end

  assign los_now = !idle_cycles[6] && (idle_older[6] || idle_next[6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= 7'd0;
    end else begin
      idle_cycles <= idle_next;
    end
  end

  // frame state
  always_comb begin
    state_next = state;
    fas_errors_next = fas_errors;
    frame_pass = pass_held;
    frame_found = 1'b0;
    oof_now = 1'b0;
    if (los_now) begin
      state_next = HUNT;
      frame_pass = 1'b0;
      oof_now = state == SYNC;
    end else if (match_valid) begin
      case (state)
        HUNT: begin
          if (found) begin
            state_next = PRESYNC;
            frame_found = 1'b1;
          end
        end
        PRESYNC: begin
          if (frame_start) begin
            if (fas_ok) begin
              state_next = SYNC;
              fas_errors_next = 3'd0;
              frame_pass = 1'b1;
            end else begin
              state_next = HUNT;
            end
          end
        end
        default: begin
          if (frame_start) begin
            if (fas_ok) begin
              fas_errors_next = 3'd0;
            end else if (fas_errors == 3'(FAS_ERRORS_TO_HUNT - 1)) begin
              state_next = HUNT;
              frame_pass = 1'b0;
              oof_now = 1'b1;
            end else begin
              fas_errors_next = fas_errors + 3'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      fas_errors <= 3'd0;
      pass_held <= 1'b0;
      offset <= 5'd0;
    end else begin
      state <= state_next;
      fas_errors <= fas_errors_next;
      pass_held <= frame_pass;
      if (frame_found) begin
        offset <= found_offset;
      end
    end
  end

  assign in_sync = state == SYNC;

  // multiframe alignment
  assign mfas_lost = multiframe_aligned && mfas_valid && mfas != mfas_expected && mfas_errors == 3'(MFAS_ERRORS_TO_LOSS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiframe_aligned <= 1'b0;
      mfas_seen <= 1'b0;
      mfas_errors <= 3'd0;
      mfas_expected <= 8'd0;
    end else if (state_next != SYNC) begin
      multiframe_aligned <= 1'b0;
      mfas_seen <= 1'b0;
    end else if (mfas_valid) begin
      mfas_seen <= 1'b1;
      if (!multiframe_aligned) begin
        mfas_expected <= mfas + 8'd1;
        if (mfas_seen && mfas == mfas_expected) begin
          multiframe_aligned <= 1'b1;
          mfas_errors <= 3'd0;
        end
      end else if (mfas == mfas_expected) begin
        mfas_expected <= mfas_expected + 8'd1;
        mfas_errors <= 3'd0;
      end else if (mfas_lost) begin
        multiframe_aligned <= 1'b0;
        mfas_expected <= mfas + 8'd1;
      end else begin
        mfas_expected <= mfas_expected + 8'd1;
        mfas_errors <= mfas_errors + 3'd1;
      end
    end
  end

  // events for the checker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oof_event <= 1'b0;
      lom_event <= 1'b0;
      los_event <= 1'b0;
    end else begin
      oof_event <= oof_now;
      lom_event <= mfas_lost || (multiframe_aligned && state_next != SYNC);
      los_event <= los_now;
    end
  end

endmodule
