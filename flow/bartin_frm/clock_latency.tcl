# Latencies of the top's spines and register trees at the slow corner

# Clock tree delay inside the partition at a pin, from the slow view's
# max_clock_tree_path table of that pin and the slew that reaches it
proc partition_tree_delay { pin_name slew } {
  if { ![info exists ::partition_tree_table($pin_name)] } {
    set file [open $::env(FRM_SLICE_LIB)]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    regexp -start $arc {cell_rise\((\w+)\)} $text -> template
    set values_start [string first "values(\"" $text $arc]
    set values [string range $text [expr { $values_start + 8 }] [expr { [string first "\"" $text [expr { $values_start + 8 }]] - 1 }]]
    set template_start [string first "lu_table_template($template)" $text]
    set index_start [string first "index_1(\"" $text $template_start]
    set index [string range $text [expr { $index_start + 9 }] [expr { [string first "\"" $text [expr { $index_start + 9 }]] - 1 }]]
    set ::partition_tree_table($pin_name) [list [split $index ,] [split $values ,]]
  }
  lassign $::partition_tree_table($pin_name) index values
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $slew > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

# Late arrival and slew at the clock pins of the partitions
proc partition_arrivals { pin_name } {
  set arrivals {}
  foreach pin [get_pins -hierarchical u_slice_*/$pin_name] {
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  return [lsort -index 0 -dictionary $arrivals]
}

# Mean arrival at the partitions' registers on one clock pin
proc partition_register_latency { pin_name } {
  set total 0.0
  set count 0
  foreach arrival [partition_arrivals $pin_name] {
    lassign $arrival name latency slew
    set total [expr { $total + $latency + [partition_tree_delay $pin_name $slew] }]
    incr count
  }
  return [expr { $total / $count }]
}

# Late arrivals at the top's own register clock pins; clock gates and macros aside
proc top_register_arrivals { clock } {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] || $cell eq "frm_slice" || $cell eq "fakeregfile_128x64" } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc report_spine_latencies { title } {
  set lines {}
  lappend lines "Clock latencies $title, slow corner, placement parasitics (ps)"
  lappend lines [format "%-28s %8s %8s %8s %8s %8s" partition core div2 div4 div2_lag div4_lag]
  foreach core [partition_arrivals core_clk] div2 [partition_arrivals div2_clk] div4 [partition_arrivals div4_clk] {
    set name [file dirname [lindex $core 0]]
    set core_arrival [lindex $core 1]
    set div2_arrival [lindex $div2 1]
    set div4_arrival [lindex $div4 1]
    lappend lines [format "%-28s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $core_arrival $div2_arrival $div4_arrival \
      [expr { $div2_arrival - $core_arrival }] [expr { $div4_arrival - $core_arrival }]]
  }
  foreach clock {core_clk div2_clk div4_clk ring_clk} {
    lappend lines [format "Partition registers %-8s mean %6.1f ps" $clock [partition_register_latency $clock]]
  }
  foreach clock {core_clk ring_clk} {
    set arrivals [top_register_arrivals $clock]
    lappend lines [format "Top registers %-8s %5d mean %6.1f min %6.1f max %6.1f ps" $clock [llength $arrivals] \
      [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set srams {}
  foreach pin [get_pins -hierarchical u_ram_*u_bank_*/*clk] {
    lappend srams [get_property $pin arrival_max_rise]
  }
  if { [llength $srams] > 0 } {
    lappend lines [format "SRAM clock pins %5d mean %6.1f min %6.1f max %6.1f ps" [llength $srams] \
      [mean $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  set report [open $::env(TOP_SPINE_REPORT) a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
