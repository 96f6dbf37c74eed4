// Scan shift through every chain of the routed bartin_frm netlist and its eight partitions
`timescale 1ns/1ps

module bartin_frm_scan_shift_tb;

  localparam int CHAINS = 100;
  localparam int SLICES = 8;
  localparam int SLICE_CHAINS = 10;
  localparam int PATTERN_BITS = 96;
  localparam realtime HALF_PERIOD = 5ns;

  // Shift mode: the root muxes put scan_clk on every tree, and the functional
  // clocks are held low.
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bartin_frm dut (
    .core_clk(1'b0),
    .rst_n(1'b1),
    .fec_data_0('0),
    .fec_valid_0(1'b0),
    .fec_data_1('0),
    .fec_valid_1(1'b0),
    .fec_data_2('0),
    .fec_valid_2(1'b0),
    .fec_data_3('0),
    .fec_valid_3(1'b0),
    .fec_data_4('0),
    .fec_valid_4(1'b0),
    .fec_data_5('0),
    .fec_valid_5(1'b0),
    .fec_data_6('0),
    .fec_valid_6(1'b0),
    .fec_data_7('0),
    .fec_valid_7(1'b0),
    .dense_data(),
    .dense_valid(),
    .dense_oh(),
    .dense_first(),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in('0),
    .ring_out(),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Routed delays
  // Each partition instance takes the partition's own file. The top's file holds no
  // rows for the partition instances, whose pins it would otherwise time again.
  string slice_sdf;
  string top_sdf;
  initial begin
    if (!$value$plusargs("slice_sdf=%s", slice_sdf) || !$value$plusargs("top_sdf=%s", top_sdf)) begin
      $fatal(1, "both +slice_sdf=FILE and +top_sdf=FILE are needed");
    end
    $sdf_annotate(slice_sdf, dut.u_slice_0);
    $sdf_annotate(slice_sdf, dut.u_slice_1);
    $sdf_annotate(slice_sdf, dut.u_slice_2);
    $sdf_annotate(slice_sdf, dut.u_slice_3);
    $sdf_annotate(slice_sdf, dut.u_slice_4);
    $sdf_annotate(slice_sdf, dut.u_slice_5);
    $sdf_annotate(slice_sdf, dut.u_slice_6);
    $sdf_annotate(slice_sdf, dut.u_slice_7);
    $sdf_annotate(top_sdf, dut);
  end

  always #HALF_PERIOD scan_clk = ~scan_clk;

  // Expected chain lengths, one decimal number a line in the order of scan_out
  int lengths [CHAINS];
  int longest;

  task automatic read_lengths();
    string file_name;
    int file;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "%s has no length for chain %0d", file_name, chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    $fclose(file);
  endtask

  // Clock to scan_out
  // With the delays annotated, no scan_out bit can change at the tester's clock
  // edge itself. A change there means a part of the netlist runs at zero delay,
  // where the shift can pass on event order alone, so it fails the run.
  realtime shortest [CHAINS];
  int instant [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_delay
    always @(scan_out[chain]) begin
      realtime since_edge;
      if ($realtime >= HALF_PERIOD) begin
        since_edge = $realtime - HALF_PERIOD;
        since_edge -= 2 * HALF_PERIOD * $floor(since_edge / (2 * HALF_PERIOD));
        if (since_edge == 0) begin
          instant[chain]++;
        end else if (shortest[chain] == 0 || since_edge < shortest[chain]) begin
          shortest[chain] = since_edge;
        end
      end
    end
  end

  // Pattern: one bit a cycle and chain, from a seeded generator. Each scan flop
  // has only an inverting output, so a chain of odd length returns the complement.
  logic [CHAINS-1:0] pattern [];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    int seed;
    read_lengths();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = longest + PATTERN_BITS;
    pattern = new[cycles];
    foreach (pattern[cycle]) begin
      logic [127:0] bits;
      for (int word = 0; word < 4; word++) begin
        bits[32 * word +: 32] = $urandom(seed + 4 * cycle + word);
      end
      pattern[cycle] = bits[CHAINS-1:0];
    end

    $display("SCAN START: %0d chains, %0d cycles", CHAINS, cycles);

    // Drive each bit half a period before the edge that takes it in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) begin
        check_outputs(cycle - 1);
      end
      scan_in = pattern[cycle];
    end
    @(negedge scan_clk);
    check_outputs(cycles - 1);
    finish_test();
  end

  // After the edge of cycle t, chain k of length n shows the bit driven at cycle
  // t - n + 1, inverted n times.
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = cycle - lengths[chain] + 1;
      if (source < 0) begin
        continue;
      end
      expected = pattern[source][chain] ^ lengths[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 3) begin
          $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
  endtask

  function automatic string owner(int chain);
    if (chain < SLICE_CHAINS * SLICES) begin
      return $sformatf("u_slice_%0d chain %0d", chain / SLICE_CHAINS, chain % SLICE_CHAINS);
    end
    return "top";
  endfunction

  task automatic finish_test();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d (%s): %0d flops, %0d bits checked, %0d wrong, clock to scan_out %0.0f ps", chain,
               owner(chain), lengths[chain], checked[chain], errors[chain], shortest[chain] / 1ps);
      if (instant[chain] > 0) begin
        $display("chain %0d: scan_out changed %0d times at the clock edge itself", chain, instant[chain]);
      end
      if (errors[chain] > 0 || checked[chain] < PATTERN_BITS || instant[chain] > 0 || shortest[chain] == 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  endtask

endmodule
