// Scan shift through every chain of the routed frm_slice netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN_BITS = 96;
  localparam realtime HALF_PERIOD = 5ns;

  // Shift mode: the top's root muxes put scan_clk on all four trees.
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  frm_slice dut (
    .core_clk(scan_clk),
    .div2_clk(scan_clk),
    .div4_clk(scan_clk),
    .ring_clk(scan_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .in_data('0),
    .in_valid(1'b0),
    .out_data(),
    .out_valid(),
    .out_sof(),
    .out_locked(),
    .ring_in('0),
    .ring_out(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Routed delays
  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  always #HALF_PERIOD scan_clk = ~scan_clk;

  // Expected chain lengths, one decimal number a line in chain order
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
      pattern[cycle] = CHAINS'($urandom(seed + cycle));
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

  task automatic finish_test();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain],
               errors[chain]);
      if (errors[chain] > 0 || checked[chain] < PATTERN_BITS) begin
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
