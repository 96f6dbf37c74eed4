// Deliberately bad input for scan-bad-log-frm_slice: a second SDF file whose only row names
// a flop that the netlist does not hold, beside a shift that passes
module scan_stray_rows;
  initial begin
    $sdf_annotate("tests/cases/scan_stray_rows.sdf", scan_shift_tb.dut);
  end
endmodule

bind scan_shift_tb scan_stray_rows u_stray_rows ();
