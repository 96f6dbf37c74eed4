// Deliberately bad input for scan-bad-log-frm_slice: an error message during a shift that passes
module scan_stray_error;
  initial begin
    #1us;
    $error("stray error during the shift");
  end
endmodule

bind scan_shift_tb scan_stray_error u_stray_error ();
