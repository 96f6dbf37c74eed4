// Retiming registers for a core-synchronous reset, DEPTH edges from input to output.
module frm_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic retimed_rst_n
);

  logic [DEPTH-1:0] stage_n;

  // Assertion takes DEPTH edges like the release, so that every domain at the
  // same depth from the root enters and leaves reset on the same edge.
  always_ff @(posedge clk) begin
    stage_n[0] <= rst_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign retimed_rst_n = stage_n[DEPTH-1];

endmodule
