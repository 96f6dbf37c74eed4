// Byte alignment of the 32-byte stream to the frame, and the frame position.
// The previous valid word and the current one form a 64-byte window. Stage one
// shifts it by 0, 8, 16 or 24 bytes, stage two by 0 to 7 bytes, so output word
// k holds bytes offset to offset+31 of window k. The position counter gives the
// frame word number 0 to 477 of the window that the framer is deciding on.
module slice_aligner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] pair_data,
  input  logic         pair_valid,

  output logic [255:0] window_low,
  output logic [39:0]  window_high,
  output logic         window_valid,

  input  logic [4:0]   offset,
  input  logic         match_valid,
  input  logic         frame_found,
  input  logic         frame_pass,
  output logic [8:0]   position,

  output logic [255:0] aligned_data,
  output logic         aligned_valid,
  output logic         aligned_pass,
  output logic [8:0]   aligned_position
);

  localparam logic [8:0] LAST_POSITION = 9'd477;

  logic [255:0] previous_word;
  logic         primed;
  logic [503:0] window_bytes;
  logic [311:0] coarse;
  logic [311:0] coarse_q;
  logic [2:0]   fine_shift;

  // two-word window
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      previous_word <= pair_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (pair_valid) begin
      primed <= 1'b1;
    end
  end

  assign window_low = previous_word;
  assign window_high = pair_data[39:0];
  assign window_valid = pair_valid && primed;
  assign window_bytes = {pair_data[247:0], previous_word};

  // The offset can change one window before the new frame's first word reaches
  // stage two. Those windows belong to the hunted frame, which is never passed.
  always_comb begin
    case (offset[4:3])
      2'd0: coarse = window_bytes[311:0];
      2'd1: coarse = window_bytes[375:64];
      2'd2: coarse = window_bytes[439:128];
      default: coarse = window_bytes[503:192];
    endcase
  end

  // stage one
  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    fine_shift <= offset[2:0];
  end

  // stage two
  always_ff @(posedge clk) begin
    aligned_data <= coarse_q[8*fine_shift +: 256];
    aligned_position <= position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_pass <= 1'b0;
    end else begin
      aligned_valid <= match_valid;
      aligned_pass <= match_valid && frame_pass;
    end
  end

  // frame position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 9'd0;
    end else if (match_valid) begin
      if (frame_found) begin
        position <= 9'd1;
      end else if (position == LAST_POSITION) begin
        position <= 9'd0;
      end else begin
        position <= position + 9'd1;
      end
    end
  end

endmodule
