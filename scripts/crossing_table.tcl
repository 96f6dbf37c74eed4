# Worst setup and hold slack of every path group among the core family, one corner

# The commit and start of the run, for the table's caption
set commit [exec -ignorestderr git -C $::env(PROJECT_ROOT) rev-parse --short=12 HEAD]
if {[exec -ignorestderr git -C $::env(PROJECT_ROOT) status --porcelain --untracked-files=no] ne ""} {
  append commit " with uncommitted changes"
}
set started [clock format [clock seconds] -format "%Y-%m-%d %H:%M"]

source [file join [file dirname [info script]] load_flat.tcl]

# Setup and hold relationships from the clock waveforms
# The setup check takes, over the common period, the capture edge that follows
# each launch edge, and keeps the tightest pair. The hold check of a pair compares
# the launch edge with the capture edge before it, and the next launch edge with it.
proc rising_edges {clock span} {
  set period [get_property $clock period]
  set edges {}
  for {set time [lindex [$clock waveform] 0]} {$time < $span - 0.001} {set time [expr {$time + $period}]} {
    lappend edges $time
  }
  return $edges
}

proc relationship {launch capture} {
  set launch_period [get_property $launch period]
  set capture_period [get_property $capture period]
  set span [expr {max($launch_period, $capture_period)}]
  if {abs($span / $launch_period - round($span / $launch_period)) > 0.001
      || abs($span / $capture_period - round($span / $capture_period)) > 0.001} {
    error "[get_name $launch] and [get_name $capture] have no common period"
  }
  set captures [concat [rising_edges $capture $span] [lmap time [rising_edges $capture $span] {expr {$time + $span}}]]
  set best {}
  foreach out [rising_edges $launch $span] {
    foreach in $captures {
      if {$in > $out + 0.001} break
    }
    set setup [expr {$in - $out}]
    set hold [expr {max($in - $capture_period - $out, $in - $out - $launch_period)}]
    if {![llength $best] || $setup < [lindex $best 2] - 0.001} {
      set best [list $out $in $setup $hold]
    } elseif {$hold > [lindex $best 3]} {
      lset best 3 $hold
    }
  }
  return $best
}

proc worst_slack {launch capture side} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return - }
  return [get_property [lindex $ends 0] slack]
}

proc endpoint_count {launch capture} {
  llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000000 -endpoint_path_count 1]
}

# Table
set clocks [setting CROSSING_CLOCKS]
set table [open $flat(out)/crossing_$flat(mode)_$flat(corner).tsv w]
puts $table [join {corner launch capture launch_edge_ps capture_edge_ps setup_relation_ps hold_relation_ps endpoints setup_slack_ps hold_slack_ps} \t]
foreach launch $clocks {
  foreach capture $clocks {
    lassign [relationship [get_clocks $launch] [get_clocks $capture]] out in setup hold
    set endpoints [endpoint_count $launch $capture]
    set row [list $flat(corner) $launch $capture]
    foreach value [list $out $in $setup $hold] {
      lappend row [format %.1f $value]
    }
    lappend row $endpoints
    foreach side {max min} {
      set slack [worst_slack $launch $capture $side]
      lappend row [expr {$slack eq "-" ? "-" : [format %.1f $slack]}]
    }
    puts $table [join $row \t]
  }
}
close $table

# Record of the run, for the table's caption
set record [open $flat(out)/crossing_$flat(mode)_$flat(corner).run w]
foreach {key value} [list commit $commit date $started \
    top_netlist $flat(top_netlist) top_spef $flat(top_spef) partition_netlist $flat(partition_netlist) \
    partition_spef $flat(partition_spef) sdc [setting SDC]] {
  puts $record "$key\t$value"
}
close $record

set file [open $flat(out)/crossing_$flat(mode)_$flat(corner).tsv r]
puts -nonewline [read $file]
close $file
