// Clock phase and reset release as one partition sees them, against the expected edges.
module phase_probe #(
  parameter string NAME = "slice"
) (
  input  logic core_clk,
  input  logic div2_clk,
  input  logic div4_clk,
  input  logic pin_rst_n,
  input  logic logic_rst_n,
  input  int   edge_number,
  input  logic strobe,
  input  logic done,
  output int   errors
);

  int  first_edge;
  int  last_edge;
  int  pin_release_edge;
  int  logic_release_edge;

  realtime core_rise;
  realtime div2_rise;
  realtime div4_rise;
  int      div2_count;
  int      div4_count;
  int      div2_seen;
  int      div4_seen;
  int      pin_last_reset;
  int      logic_last_reset;
  logic    pin_sampled;
  logic    logic_sampled;

  initial begin
    if (!$value$plusargs("first_edge=%d", first_edge)) first_edge = 11;
    if (!$value$plusargs("last_edge=%d", last_edge)) last_edge = 60;
    if (!$value$plusargs("pin_release_edge=%d", pin_release_edge)) pin_release_edge = 8;
    if (!$value$plusargs("logic_release_edge=%d", logic_release_edge)) logic_release_edge = 10;
    errors = 0;
    div2_count = 0;
    div4_count = 0;
    div2_seen = 0;
    div4_seen = 0;
    pin_last_reset = 0;
    logic_last_reset = 0;
  end

  // edges at the partition pins
  always @(posedge core_clk) begin
    core_rise = $realtime;
    pin_sampled <= pin_rst_n;
    logic_sampled <= logic_rst_n;
  end

  always @(posedge div2_clk) begin
    div2_rise = $realtime;
    div2_count++;
  end

  always @(posedge div4_clk) begin
    div4_rise = $realtime;
    div4_count++;
  end

  function automatic bit expected(int number, int every);
    if (number < first_edge) return 1'b1;
    return (number - first_edge) % every == 0;
  endfunction

  // Judged a quarter period after each core edge, once every rise of the edge has happened.
  always @(posedge strobe) begin
    if (edge_number >= 1 && !pin_sampled) pin_last_reset = edge_number;
    if (edge_number >= 1 && !logic_sampled) logic_last_reset = edge_number;
    if (edge_number >= 1 && edge_number <= last_edge) begin
      check(edge_number, "div2_clk", div2_count != div2_seen, div2_rise, expected(edge_number, 2));
      check(edge_number, "div4_clk", div4_count != div4_seen, div4_rise, expected(edge_number, 4));
    end
    div2_seen = div2_count;
    div4_seen = div4_count;
  end

  task automatic check(int number, string clock, bit rose, realtime rise, bit wanted);
    if (rose != wanted) begin
      errors++;
      $display("PHASE FAIL %s %s at edge %0d: %s, expected %s", NAME, clock, number, rose ? "rose" : "stayed low", wanted ? "a rise" : "none");
    end else if (rose && rise != core_rise) begin
      errors++;
      $display("PHASE FAIL %s %s at edge %0d: rose at %0t, core_clk at %0t", NAME, clock, number, rise, core_rise);
    end
  endtask

  // reset release, once every edge has been seen
  always @(posedge done) begin
    if (pin_last_reset != pin_release_edge) begin
      errors++;
      $display("PHASE FAIL %s rst_n pin last low at edge %0d, expected %0d", NAME, pin_last_reset, pin_release_edge);
    end
    if (logic_last_reset != logic_release_edge) begin
      errors++;
      $display("PHASE FAIL %s logic reset last seen at edge %0d, expected %0d", NAME, logic_last_reset, logic_release_edge);
    end
    if (errors == 0) begin
      $display("phase %s: logic last in reset at edge %0d, div2_clk and div4_clk first rise with core_clk at edge %0d", NAME, logic_last_reset, first_edge);
    end
  end

endmodule
