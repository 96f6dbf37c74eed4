// Deliberately bad input for scan-bad-log-frm_slice: one data change 5 ps after a scan
// clock edge, inside a hold window of 20 ps, beside a shift that passes
module scan_late_data_check (input logic clock, input logic data);
  specify
    $hold(posedge clock, data, 0.020);
  endspecify
endmodule

module scan_late_data (input logic clock);
  logic data = 1'b0;

  initial begin
    repeat (10) @(posedge clock);
    #5ps data = 1'b1;
  end

  scan_late_data_check u_check (.clock(clock), .data(data));
endmodule

bind scan_shift_tb scan_late_data u_late_data (.clock(scan_clk));
