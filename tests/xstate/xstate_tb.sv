// Control outputs of bartin_frm in four states: none may be unknown once reset has acted.
`timescale 1ns/1ps
module xstate_tb;
  import frm_model_pkg::*;

  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;
  localparam int MAX_ERRORS = 10;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   cycles;
  int   core_edges = 0;
  int   ring_edges = 0;
  int   words = 0;
  int   errors = 0;

  logic [127:0] fec_data [SLICES];
  logic         fec_valid [SLICES];
  logic [1023:0] dense_data;
  logic [7:0]   dense_valid;
  logic [7:0]   dense_oh;
  logic [7:0]   dense_first;
  logic [8:0]   ring_out;
  logic [99:0]  scan_out;

  bartin_frm dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .fec_data_0  (fec_data[0]),
    .fec_valid_0 (fec_valid[0]),
    .fec_data_1  (fec_data[1]),
    .fec_valid_1 (fec_valid[1]),
    .fec_data_2  (fec_data[2]),
    .fec_valid_2 (fec_valid[2]),
    .fec_data_3  (fec_data[3]),
    .fec_valid_3 (fec_valid[3]),
    .fec_data_4  (fec_data[4]),
    .fec_valid_4 (fec_valid[4]),
    .fec_data_5  (fec_data[5]),
    .fec_valid_5 (fec_valid[5]),
    .fec_data_6  (fec_data[6]),
    .fec_valid_6 (fec_valid[6]),
    .fec_data_7  (fec_data[7]),
    .fec_valid_7 (fec_valid[7]),
    .dense_data  (dense_data),
    .dense_valid (dense_valid),
    .dense_oh    (dense_oh),
    .dense_first (dense_first),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (9'b0),
    .ring_out    (ring_out),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (100'b0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Resets
  // Both are held for 20 ring periods, about 225 core cycles, and released between
  // clock edges. With +no_ring_reset the ring domain never sees its reset. Its pin goes
  // from X straight to 1 then, because a netlist's asynchronous reset flops take even a
  // pulse of no width at time 0.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
    ring_rst_n = $test$plusargs("no_ring_reset");
    #(20 * RING_PERIOD + 1.3);
    ring_rst_n = 1'b1;
    #0.9;
    rst_n = 1'b1;
  end

  // Framed input on every slice, each at its own byte offset, from the first edge after release
  frm_stream stream = new(32'h0BAD_5EED, 252, 0);
  longint index = 0;

  initial begin
    foreach (fec_data[s]) begin
      fec_data[s] = '0;
      fec_valid[s] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n) begin
      core_edges <= core_edges + 1;
      for (int s = 0; s < SLICES; s++) begin
        fec_data[s] <= stream.input_word(s, 5 * s + 3, index);
        fec_valid[s] <= 1'b1;
      end
      index <= index + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) ring_edges <= ring_edges + 1;
  end

  // Checks, between edges
  always @(negedge core_clk) begin
    if (core_edges >= 1) begin
      core_checked <= 1'b1;
      if ($isunknown({dense_valid, dense_oh, dense_first})) begin
        errors++;
        $error("unknown control output %0d core edges after reset: dense_valid %b dense_oh %b dense_first %b",
               core_edges, dense_valid, dense_oh, dense_first);
      end else begin
        words += $countones(dense_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3) begin
      ring_checked <= 1'b1;
      if ($isunknown(ring_out)) begin
        errors++;
        $error("unknown ring_out %b, %0d ring edges after ring reset", ring_out, ring_edges);
      end
    end
  end

  // End
  always @(posedge core_clk) begin
    if (errors >= MAX_ERRORS || core_edges >= cycles) begin
      if (!core_checked || !ring_checked) begin
        $error("the outputs were never checked");
        errors++;
      end
      $display("XSTATE %s: %0d core cycles after reset, %0d dense words, %0d unknown outputs",
               errors ? "FAIL" : "PASS", core_edges, words, errors);
      $finish;
    end
  end

endmodule
