// Core side of a four-phase request and acknowledge from the ring domain.
// take is high for one cycle, straight from the synchronized request, and ack rises on
// the edge that ends it, so whatever take loads is stable before the ring side can see
// ack. Nothing is served while ready is low, which covers a reset and the time after it
// in which the ring side drops every request that was pending across the reset.
module core_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic ready,
  input  logic req,
  output logic take,
  output logic ack
);

  logic req_core;

  // request synchronizer
  frm_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  assign take = req_core && ready && !ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_core && (ack || take);
    end
  end

endmodule
