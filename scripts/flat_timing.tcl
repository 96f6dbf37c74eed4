# Setup and hold across the hierarchy, timed flat, one mode at one corner
source [file join [file dirname [info script]] load_flat.tcl]

# Unclocked registers would drop out of the figures below without a trace.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
}

# Worst path of each group
proc groups {side} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    lappend rows [list [get_property $end slack] \
      [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $rows
}

set failed 0
set report [open $flat(out)/flat_timing_$flat(mode)_$flat(corner).rpt w]
puts $report "Flat timing, $flat(mode) mode at $flat(corner), [llength $flat(partitions)] partition copies with parasitics (ps)"
foreach side {max min} check {setup hold} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "no $check slack was found"
  }
  set wns [sta::time_sta_ui $wns]
  set tns [sta::time_sta_ui $tns]
  puts $report ""
  puts $report [format "%s WNS %.1f TNS %.1f failing endpoints %d" $check $wns $tns $violations]
  puts $report [format "  %9s  %-10s %-10s %s" slack launch capture "startpoint -> endpoint"]
  foreach row [groups $side] {
    lassign $row slack from to start end
    puts $report [format "  %9.1f  %-10s %-10s %s -> %s" $slack $from $to $start $end]
  }
  if {$wns < 0} {
    puts $report [format "FAIL %s WNS %.1f ps, TNS %.1f ps, %d endpoints" $check $wns $tns $violations]
    set failed 1
  }
}
if {[llength $unclocked]} {
  puts $report "FAIL [llength $unclocked] registers have no clock, such as [lindex $unclocked 0]"
  set failed 1
}
puts $report [expr {$failed ? "FAIL flat timing" : "PASS flat timing"}]
puts $report ""
sta::redirect_string_begin
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts $report [sta::redirect_string_end]
close $report

set file [open $flat(out)/flat_timing_$flat(mode)_$flat(corner).rpt r]
puts -nonewline [read $file]
close $file
exit $failed
