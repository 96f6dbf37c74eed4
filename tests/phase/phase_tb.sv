// Divided clocks and reset release after rst_n, seen at the clock pins of every partition.
`timescale 1ns/1ps
module phase_tb;
  import frm_model_pkg::*;

  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;
  localparam int WINDOW = 64;
  localparam int RESET_EDGES = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   errors [9];
  int   windows [9];

  // edge numbers and traffic, set below
  int      sync_rises = 0;
  int      release_rise = 1 << 30;
  int      releases = 0;
  realtime sync_rise;
  realtime release_time;
  int      reset_edge;
  int      words = 0;
  int      traffic = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Levels
  // Without a define the bench takes the RTL of bartin_frm. PHASE_NETLIST takes the
  // routed netlists, whose registers keep their RTL names but are flat within each
  // level and show their output inverted on QN.
`ifdef PHASE_NETLIST
  `define PHASE_SLICE_LOGIC_CLK(slice) slice.\u_reset_pipe.stage_n[1]$_DFF_P_ .CLK
  `define PHASE_SLICE_LOGIC_RST_N(slice) !slice.\u_reset_pipe.stage_n[1]$_DFF_P_ .QN
  `define PHASE_TOP_LOGIC_CLK dut.\u_reset_pipe_top.stage_n[3]$_DFF_P_ .CLK
  `define PHASE_TOP_LOGIC_RST_N !dut.\u_reset_pipe_top.stage_n[3]$_DFF_P_ .QN
`else
  `define PHASE_SLICE_LOGIC_CLK(slice) slice.u_reset_pipe.clk
  `define PHASE_SLICE_LOGIC_RST_N(slice) slice.u_reset_pipe.retimed_rst_n
  `define PHASE_TOP_LOGIC_CLK dut.u_reset_pipe_top.clk
  `define PHASE_TOP_LOGIC_RST_N dut.u_reset_pipe_top.retimed_rst_n
`endif

  // The partition alone runs with the RTL of the clock root.
`ifdef PHASE_NETLIST
`ifndef PHASE_SLICE
  `define PHASE_NETLIST_ROOT
`endif
`endif
`ifdef PHASE_NETLIST_ROOT
  `define PHASE_SYNC_CLK(root) root.\u_clock_root.u_reset_sync.meta_n$_DFF_PN0_ .CLK
  `define PHASE_SYNC_RST_N(root) root.\u_clock_root.u_reset_sync.meta_n$_DFF_PN0_ .RESETN
`else
  `define PHASE_SYNC_CLK(root) root.u_clock_root.u_reset_sync.clk
  `define PHASE_SYNC_RST_N(root) root.u_clock_root.u_reset_sync.rst_n
`endif

  // Inputs change 100 ps after core_clk reaches the registers of partition 0, inside
  // the 0 to 400 ps after the clock's mean arrival that their constraints allow.
  localparam real INPUT_DELAY = 0.1;

  logic         input_clk;
  logic [7:0]   output_valid;
  logic         sync_clk;
  logic         sync_rst_n;
  logic [127:0] fec_data [SLICES];
  logic         fec_valid [SLICES];
  frm_stream    stream = new(32'h0BAD_5EED, 252, 0);
  longint       index = 0;

  initial begin
    foreach (fec_data[s]) begin
      fec_data[s] = '0;
      fec_valid[s] = 1'b0;
    end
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

  assign sync_clk = `PHASE_SYNC_CLK(phase_tb);
  assign sync_rst_n = `PHASE_SYNC_RST_N(phase_tb);
  assign input_clk = clk_core;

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

    phase_probe #(.NAME($sformatf("slice %0d", s)), .PERIOD(CORE_PERIOD)) u_probe (
      .core_clk     (clk_core),
      .div2_clk     (clk_div2),
      .div4_clk     (clk_div4),
      .pin_rst_n    (pin_rst_n[s]),
      .logic_clk    (clk_core),
      .logic_rst_n  (logic_rst_n[s]),
      .release_rise (release_rise),
      .releases     (releases),
      .errors       (errors[s]),
      .windows      (windows[s])
    );
  end

  assign errors[8] = 0;
  assign windows[8] = releases;
  assign output_valid = '0;
`elsif PHASE_SLICE
  // The partition alone, fed by the RTL clock root and the top's two reset registers.
  // Its rst_n pin changes after the partition's registers take the edge, as it does
  // when it comes from a register of the top.
  logic         clk_core;
  logic         clk_div2;
  logic         clk_div4;
  logic         clk_ring;
  logic         rst_root_n;
  logic         top_rst_n;
  logic         slice_rst_n = 1'b0;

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

  frm_reset_pipe #(.DEPTH(2)) u_top_pipe (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (top_rst_n)
  );

  always @(posedge input_clk) begin
    slice_rst_n <= #(INPUT_DELAY) top_rst_n;
  end

  frm_slice dut (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (slice_rst_n),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data[0]),
    .in_valid   (fec_valid[0]),
    .out_data   (),
    .out_valid  (output_valid[0]),
    .out_sof    (),
    .out_locked (),
    .ring_in    ('0),
    .ring_out   (),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  assign sync_clk = `PHASE_SYNC_CLK(phase_tb);
  assign sync_rst_n = `PHASE_SYNC_RST_N(phase_tb);
  assign input_clk = `PHASE_SLICE_LOGIC_CLK(dut);

  phase_probe #(.NAME("frm_slice"), .PERIOD(CORE_PERIOD)) u_probe (
    .core_clk     (dut.core_clk),
    .div2_clk     (dut.div2_clk),
    .div4_clk     (dut.div4_clk),
    .pin_rst_n    (dut.rst_n),
    .logic_clk    (`PHASE_SLICE_LOGIC_CLK(dut)),
    .logic_rst_n  (`PHASE_SLICE_LOGIC_RST_N(dut)),
    .release_rise (release_rise),
    .releases     (releases),
    .errors       (errors[0]),
    .windows      (windows[0])
  );

  assign output_valid[7:1] = '0;

  for (genvar s = 1; s < 9; s++) begin : g_unused
    assign errors[s] = 0;
    assign windows[s] = releases;
  end
`else
  // whole block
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
    .dense_data  (),
    .dense_valid (output_valid),
    .dense_oh    (),
    .dense_first (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     ('0),
    .ring_out    (),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  assign sync_clk = `PHASE_SYNC_CLK(dut);
  assign sync_rst_n = `PHASE_SYNC_RST_N(dut);
  assign input_clk = `PHASE_SLICE_LOGIC_CLK(dut.u_slice_0);

  // The partition's logic sees rst_n after the two registers of its own reset pipe.
  `define PHASE_PROBE(s) \
    phase_probe #(.NAME(`"slice s`"), .PERIOD(CORE_PERIOD)) u_probe_``s ( \
      .core_clk     (dut.u_slice_``s.core_clk), \
      .div2_clk     (dut.u_slice_``s.div2_clk), \
      .div4_clk     (dut.u_slice_``s.div4_clk), \
      .pin_rst_n    (dut.u_slice_``s.rst_n), \
      .logic_clk    (`PHASE_SLICE_LOGIC_CLK(dut.u_slice_``s)), \
      .logic_rst_n  (`PHASE_SLICE_LOGIC_RST_N(dut.u_slice_``s)), \
      .release_rise (release_rise), \
      .releases     (releases), \
      .errors       (errors[s]), \
      .windows      (windows[s]) \
    );

  `PHASE_PROBE(0)
  `PHASE_PROBE(1)
  `PHASE_PROBE(2)
  `PHASE_PROBE(3)
  `PHASE_PROBE(4)
  `PHASE_PROBE(5)
  `PHASE_PROBE(6)
  `PHASE_PROBE(7)

  // The top's own core-family registers, behind the four registers of its reset pipe
  phase_probe #(.NAME("top"), .PERIOD(CORE_PERIOD), .DIVIDED(1'b0), .PIN(1'b0)) u_probe_top (
    .core_clk     (`PHASE_TOP_LOGIC_CLK),
    .div2_clk     (1'b0),
    .div4_clk     (1'b0),
    .pin_rst_n    (1'b1),
    .logic_clk    (`PHASE_TOP_LOGIC_CLK),
    .logic_rst_n  (`PHASE_TOP_LOGIC_RST_N),
    .release_rise (release_rise),
    .releases     (releases),
    .errors       (errors[8]),
    .windows      (windows[8])
  );
`endif

`ifdef PHASE_NETLIST
  // Routed delays
  // Each partition instance takes the partition's own file. The top's file holds no
  // rows for the partition instances, whose pins it would otherwise time again.
  string slice_sdf;
  string top_sdf;
  initial begin
    if (!$value$plusargs("slice_sdf=%s", slice_sdf)) $fatal(1, "no +slice_sdf=FILE given");
`ifdef PHASE_SLICE
    $sdf_annotate(slice_sdf, dut);
`else
    if (!$value$plusargs("top_sdf=%s", top_sdf)) $fatal(1, "no +top_sdf=FILE given");
    $sdf_annotate(slice_sdf, dut.u_slice_0);
    $sdf_annotate(slice_sdf, dut.u_slice_1);
    $sdf_annotate(slice_sdf, dut.u_slice_2);
    $sdf_annotate(slice_sdf, dut.u_slice_3);
    $sdf_annotate(slice_sdf, dut.u_slice_4);
    $sdf_annotate(slice_sdf, dut.u_slice_5);
    $sdf_annotate(slice_sdf, dut.u_slice_6);
    $sdf_annotate(slice_sdf, dut.u_slice_7);
    $sdf_annotate(top_sdf, dut);
`endif
  end
`endif

  // Edge numbers
  // Edge 1 is the first rising edge of core_clk at the clock root's reset synchronizer
  // after rst_n reaches it high. Every probe counts the rising edges at its own pins
  // from time 0 and takes the count at that edge away.
  always @(posedge sync_clk) begin
    sync_rises++;
    sync_rise = $realtime;
    if (releases > 0 && sync_rises == release_rise + 1) begin
      $display("rst_n release %0d reached the synchronizer %0.1f ps after one clock edge and %0.1f ps before the next",
               releases, (release_time - (sync_rise - CORE_PERIOD)) * 1000, (sync_rise - release_time) * 1000);
    end
  end

  always @(posedge sync_rst_n) begin
    if (sync_rst_n === 1'b1) begin
      release_time = $realtime;
      release_rise = sync_rises;
      releases++;
    end
  end

  // Release rst_n so that it reaches the synchronizer about half a period from its clock edges.
  task automatic release_reset();
    @(posedge sync_clk);
    #(CORE_PERIOD / 2);
    rst_n = 1'b1;
  endtask

  // Every probe must have closed one window for each release.
  task automatic finish_test();
    int unchecked;
    unchecked = 0;
    foreach (windows[p]) begin
      if (windows[p] != releases) unchecked++;
    end
`ifdef PHASE_ROOT_ONLY
    traffic = 1;
`endif
    if (errors.sum() == 0 && unchecked == 0 && releases == 2 && traffic > 0) begin
      $display("PHASE PASS: %0d releases of rst_n", releases);
    end else begin
      $error("PHASE FAIL: %0d mismatches, %0d probes without a window for each of %0d releases, %0d words out before the second",
             errors.sum(), unchecked, releases, traffic);
    end
    $finish;
  endtask

  function automatic int edge_number();
    return sync_rises - release_rise;
  endfunction

  // Traffic: framed words on every slice from the first release on, and the words out
  always @(posedge input_clk) begin
    if (!$isunknown(output_valid)) words += $countones(output_valid);
    if (releases > 0) begin
      for (int s = 0; s < SLICES; s++) begin
        fec_data[s] <= #(INPUT_DELAY) stream.input_word(s, 5 * s + 3, index);
        fec_valid[s] <= #(INPUT_DELAY) 1'b1;
      end
      index <= index + 1;
    end
  end

  // Power-up with both resets, then rst_n alone in mid-traffic
  // The framers lock near edge 2900 and words leave the block from near edge 3900, so
  // rst_n falls by default at edge 4000 after the first release.
  initial begin
    if (!$value$plusargs("reset_edge=%d", reset_edge)) reset_edge = 4000;
    fork
      begin
        #((reset_edge + 200) * CORE_PERIOD);
        $error("PHASE FAIL: timeout");
        $finish;
      end
    join_none
    repeat (20) @(posedge core_clk);
    ring_rst_n = 1'b1;
    release_reset();
    while (releases < 1 || edge_number() < reset_edge) @(posedge sync_clk);
    #(0.37 * CORE_PERIOD);
    rst_n = 1'b0;
    traffic = words;
    $display("rst_n low after edge %0d of release 1, %0d words out", reset_edge, words);
    repeat (RESET_EDGES) @(posedge core_clk);
    release_reset();
    while (releases < 2 || edge_number() < WINDOW) @(posedge sync_clk);
    #(CORE_PERIOD);
    finish_test();
  end

endmodule
