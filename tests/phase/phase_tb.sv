// Divided clocks and reset release after rst_n, seen at the clock pins of every partition.
`timescale 1ns/1ps
module phase_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic strobe = 1'b0;
  logic done = 1'b0;
  int   edge_number = 0;
  int   errors [8];

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Edge 1 is the first rising edge of core_clk after rst_n rises.
  always @(posedge core_clk) begin
    if (rst_n) edge_number <= edge_number + 1;
    strobe <= #(CORE_PERIOD / 4) 1'b1;
    strobe <= #(CORE_PERIOD / 2) 1'b0;
  end

`ifdef PHASE_ROOT_ONLY
  // Clock root alone, with the top's and the partition's reset pipes of each slice.
  logic       clk_core;
  logic       clk_div2;
  logic       clk_div4;
  logic       clk_ring;
  logic       rst_root_n;
  logic [7:0] pin_rst_n;
  logic [7:0] logic_rst_n;

  frm_clock_root u_clock_root (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .rst_n      (rst_n),
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .clk_ring   (clk_ring),
    .rst_root_n (rst_root_n)
  );

  for (genvar s = 0; s < 8; s++) begin : g_slice
    frm_reset_pipe #(.DEPTH(2)) u_top_pipe (
      .clk           (clk_core),
      .rst_n         (rst_root_n),
      .retimed_rst_n (pin_rst_n[s])
    );

    frm_reset_pipe #(.DEPTH(2)) u_slice_pipe (
      .clk           (clk_core),
      .rst_n         (pin_rst_n[s]),
      .retimed_rst_n (logic_rst_n[s])
    );

    phase_probe #(.NAME($sformatf("slice %0d", s))) u_probe (
      .core_clk    (clk_core),
      .div2_clk    (clk_div2),
      .div4_clk    (clk_div4),
      .pin_rst_n   (pin_rst_n[s]),
      .logic_rst_n (logic_rst_n[s]),
      .edge_number (edge_number),
      .strobe      (strobe),
      .done        (done),
      .errors      (errors[s])
    );
  end
`else
  // whole block
  bartin_frm dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .fec_data_0  ('0),
    .fec_valid_0 (1'b0),
    .fec_data_1  ('0),
    .fec_valid_1 (1'b0),
    .fec_data_2  ('0),
    .fec_valid_2 (1'b0),
    .fec_data_3  ('0),
    .fec_valid_3 (1'b0),
    .fec_data_4  ('0),
    .fec_valid_4 (1'b0),
    .fec_data_5  ('0),
    .fec_valid_5 (1'b0),
    .fec_data_6  ('0),
    .fec_valid_6 (1'b0),
    .fec_data_7  ('0),
    .fec_valid_7 (1'b0),
    .dense_data  (),
    .dense_valid (),
    .dense_oh    (),
    .dense_first (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (rst_n),
    .ring_in     ('0),
    .ring_out    (),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // The partition's logic sees rst_n after the two registers of its own reset pipe.
  `define PHASE_PROBE(s) \
    phase_probe #(.NAME(`"slice s`")) u_probe_``s ( \
      .core_clk    (dut.u_slice_``s.core_clk), \
      .div2_clk    (dut.u_slice_``s.div2_clk), \
      .div4_clk    (dut.u_slice_``s.div4_clk), \
      .pin_rst_n   (dut.u_slice_``s.rst_n), \
      .logic_rst_n (dut.u_slice_``s.u_reset_pipe.retimed_rst_n), \
      .edge_number (edge_number), \
      .strobe      (strobe), \
      .done        (done), \
      .errors      (errors[s]) \
    );

  `PHASE_PROBE(0)
  `PHASE_PROBE(1)
  `PHASE_PROBE(2)
  `PHASE_PROBE(3)
  `PHASE_PROBE(4)
  `PHASE_PROBE(5)
  `PHASE_PROBE(6)
  `PHASE_PROBE(7)
`endif

  // reset, then 60 edges
  initial begin
    repeat (20) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    rst_n = 1'b1;
    wait (edge_number == 64);
    done = 1'b1;
    #(CORE_PERIOD / 4);
    if (errors.sum() == 0) begin
      $display("PHASE PASS");
    end else begin
      $error("PHASE FAIL: %0d mismatches", errors.sum());
    end
    $finish;
  end

  initial begin
    #(200 * CORE_PERIOD);
    $error("PHASE FAIL: timeout");
    $finish;
  end

endmodule
