// Clock root of the core family and the ring, at the centre of the north band.
// In scan mode the muxes put scan_clk on both trees. A 2-bit counter on the core
// root enables two clock gates, so clk_div2 passes every second and clk_div4
// every fourth core pulse. The counter is held at 0 while the core family is in
// reset, so both gates pass every pulse then, and it starts on the edge at which
// the core family leaves reset, which makes that edge a rising edge of both.
module frm_clock_root (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,

  output logic clk_core,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_ring,
  output logic rst_root_n
);

  logic       sync_rst_n;
  logic       release_n;
  logic [1:0] count;
  logic       div2_enable;
  logic       div4_enable;

  // scan clock muxes
  frm_clock_mux u_core_mux (
    .clk_0   (core_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  frm_clock_mux u_ring_mux (
    .clk_0   (ring_clk),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_ring)
  );

  // reset release
  frm_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // The root output is released after edge 6, and the logic of both levels
  // sits 4 more registers downstream.
  frm_reset_pipe #(
    .DEPTH (4)
  ) u_root_pipe (
    .clk           (clk_core),
    .rst_n         (sync_rst_n),
    .retimed_rst_n (rst_root_n)
  );

  // The counter sees the same 4 registers as the logic, so it leaves its hold
  // on the edge at which every core-family register leaves reset.
  frm_reset_pipe #(
    .DEPTH (4)
  ) u_release_pipe (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (release_n)
  );

  // divider
  // The counter is also held in scan mode, so that its flops, which are on no
  // chain, carry a known value during test.
  always_ff @(posedge clk_core) begin
    if (!release_n || scan_mode) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  assign div2_enable = !count[0];
  assign div4_enable = count == 2'd0;

  frm_clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .gclk        (clk_div2)
  );

  frm_clock_gate u_div4_gate (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gclk        (clk_div4)
  );

endmodule
