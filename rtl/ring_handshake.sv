// Ring side of a four-phase request and acknowledge into the core family.
// The request rises one ring cycle after the launch, so data loaded at the launch has
// that cycle to reach the core side before the synchronized request can take it.
// A request held while the core family is in reset is dropped and reported as refused,
// and a new one waits until the previous acknowledge has fallen. An acknowledge seen
// together with the reset also counts as refused, because the reset has already undone
// whatever the core side loaded.
module ring_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic core_in_reset,
  output logic launch,
  output logic done,
  output logic refused,
  output logic busy,
  output logic req,
  input  logic ack
);

  logic ack_ring;
  logic starting;

  // acknowledge synchronizer
  frm_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_ring)
  );

  assign busy = starting || req || ack_ring;
  assign launch = start && !busy && !core_in_reset;
  assign done = req && ack_ring && !core_in_reset;
  assign refused = (start && !busy && core_in_reset) || ((starting || req) && core_in_reset);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      starting <= 1'b0;
      req <= 1'b0;
    end else begin
      starting <= launch;
      if (starting && !core_in_reset) begin
        req <= 1'b1;
      end else if (done || core_in_reset) begin
        req <= 1'b0;
      end
    end
  end

endmodule
