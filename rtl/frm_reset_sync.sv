// Reset synchronizer: asserts at once, releases on the second clock edge.
module frm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_rst_n <= meta_n;
    end
  end

endmodule
