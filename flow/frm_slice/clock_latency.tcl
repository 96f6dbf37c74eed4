# Mean latency of the partition's clock trees

# Mean late arrival at the registers, counted from the clock port so that the
# source latency of the SDC stays out; clock gates are no registers here
proc tree_latency { clock } {
  set port_arrival [get_property [get_ports $clock] arrival_max_rise]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] - $port_arrival }]
    incr count
  }
  return [expr { $total / $count }]
}

proc report_tree_latencies { title clocks } {
  foreach clock $clocks {
    puts [format "Clock tree %s: %-9s %6.1f ps" $title $clock [tree_latency $clock]]
  }
}
