// Clock phase and reset release as one partition sees them, against the expected edges.
`timescale 1ns/1ps
module phase_probe #(
  parameter string NAME = "slice",
  parameter real PERIOD = 0.8889,
  parameter bit DIVIDED = 1'b1,
  parameter bit PIN = 1'b1
) (
  input  logic core_clk,
  input  logic div2_clk,
  input  logic div4_clk,
  input  logic pin_rst_n,
  input  logic logic_clk,
  input  logic logic_rst_n,
  input  int   release_rise,
  input  int   releases,
  output int   errors,
  output int   windows
);

  int first_edge;
  int last_edge;
  int pin_release_edge;
  int logic_release_edge;

  int      core_rises;
  int      logic_rises;
  realtime core_rise;
  realtime div2_rise;
  realtime div4_rise;
  int      div2_count;
  int      div4_count;
  int      div2_seen;
  int      div4_seen;
  int      pin_last_reset;
  int      logic_last_reset;
  int      window_errors;
  realtime earliest;
  realtime latest;

  initial begin
    if (!$value$plusargs("first_edge=%d", first_edge)) first_edge = 11;
    if (!$value$plusargs("last_edge=%d", last_edge)) last_edge = 60;
    if (!$value$plusargs("pin_release_edge=%d", pin_release_edge)) pin_release_edge = 8;
    if (!$value$plusargs("logic_release_edge=%d", logic_release_edge)) logic_release_edge = 10;
    errors = 0;
    windows = 0;
    core_rises = 0;
    logic_rises = 0;
    div2_count = 0;
    div4_count = 0;
    div2_seen = 0;
    div4_seen = 0;
  end

  // Each probe numbers the edges it sees by the count of rising edges since time 0,
  // so that one edge keeps one number at every pin, whatever the clock tree's delay.
  always @(posedge core_clk) begin
    automatic int number = ++core_rises - release_rise;
    core_rise = $realtime;
    if (number == 1) pin_last_reset = 0;
    if (PIN && number >= 1 && number <= last_edge && pin_rst_n !== 1'b1) pin_last_reset = number;
    fork
      judge(number);
    join_none
  end

  // The sample at a register's own clock pin is what the registers of its tree take.
  always @(posedge logic_clk) begin
    automatic int number = ++logic_rises - release_rise;
    if (number == 1) logic_last_reset = 0;
    if (number >= 1 && number <= last_edge && logic_rst_n !== 1'b1) logic_last_reset = number;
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

  // A divided clock rises with a core_clk edge when it rises within half a period of
  // it, and it must then lie within a quarter period of it.
  task automatic judge(int number);
    #(PERIOD / 2);
    if (number == 1) begin
      window_errors = errors;
      earliest = PERIOD;
      latest = -PERIOD;
    end
    if (DIVIDED && number >= 1 && number <= last_edge) begin
      check(number, "div2_clk", div2_count - div2_seen, div2_rise, expected(number, 2));
      check(number, "div4_clk", div4_count - div4_seen, div4_rise, expected(number, 4));
    end
    div2_seen = div2_count;
    div4_seen = div4_count;
    if (number == last_edge) close_window();
  endtask

  task automatic check(int number, string clock, int rises, realtime rise, bit wanted);
    realtime skew;
    skew = rise - core_rise;
    if (rises > 1) begin
      errors++;
      $display("PHASE FAIL %s %s at edge %0d: rose %0d times", NAME, clock, number, rises);
    end else if ((rises == 1) != wanted) begin
      errors++;
      $display("PHASE FAIL %s %s at edge %0d: %s, expected %s", NAME, clock, number, rises ? "rose" : "stayed low",
               wanted ? "a rise" : "none");
    end else if (rises == 1 && (skew > PERIOD / 4 || skew < -PERIOD / 4)) begin
      errors++;
      $display("PHASE FAIL %s %s at edge %0d: rose %0.1f ps from core_clk", NAME, clock, number, skew * 1000);
    end else if (rises == 1) begin
      earliest = skew < earliest ? skew : earliest;
      latest = skew > latest ? skew : latest;
    end
  endtask

  // reset release, once the window's last edge has been seen
  task automatic close_window();
    if (PIN && pin_last_reset != pin_release_edge) begin
      errors++;
      $display("PHASE FAIL %s rst_n pin last low at edge %0d, expected %0d", NAME, pin_last_reset, pin_release_edge);
    end
    if (logic_last_reset != logic_release_edge) begin
      errors++;
      $display("PHASE FAIL %s logic reset last seen at edge %0d, expected %0d", NAME, logic_last_reset,
               logic_release_edge);
    end
    windows++;
    if (errors == window_errors && DIVIDED) begin
      $display("phase %s, release %0d: logic last in reset at edge %0d, div2_clk and div4_clk first rise with core_clk at edge %0d, %0.1f to %0.1f ps from it",
               NAME, releases, logic_last_reset, first_edge, earliest * 1000, latest * 1000);
    end else if (errors == window_errors) begin
      $display("phase %s, release %0d: logic last in reset at edge %0d", NAME, releases, logic_last_reset);
    end
  endtask

endmodule
