# frm_slice pins by interface: data and scan enter south, outputs and clocks leave north,
# the ring runs west to east

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [$die dx] / double($dbu) }]

# Middle third of the north edge, between the slice's output registers and the top's band
set middle_low [format %.3f [expr { $width / 3.0 }]]
set middle_high [format %.3f [expr { 2.0 * $width / 3.0 }]]

set_io_pin_constraint -region bottom:* -pin_names [port_names {in_data* in_valid scan_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:$middle_low-$middle_high -pin_names [port_names {out_* core_clk div2_clk div4_clk}]
set_io_pin_constraint -region top:* -pin_names [port_names {rst_n}]
set_io_pin_constraint -region left:* -pin_names [port_names {ring_clk ring_rst_n ring_in*}]
set_io_pin_constraint -region right:* -pin_names [port_names {ring_out*}]
