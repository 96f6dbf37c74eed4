# Clock insertion delay at every register and SRAM clock pin, partitions included
source [file join [file dirname [info script]] load_flat.tcl]

# Sinks
set sinks [all_registers -clock_pins]
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ [setting MACROS]"]
if {![llength $macros]} {
  error "no instance of [setting MACROS] in the design"
}
foreach macro $macros {
  set pins [get_pins -quiet -of_objects $macro -filter "is_register_clock == 1"]
  if {![llength $pins]} {
    error "[get_full_name $macro] has no clock pin"
  }
  set sinks [concat $sinks $pins]
}

# Latency of the rising edge at each sink
# Late is the arrival with the late derate, as timing sees it, and nominal is the
# mean of early and late, which is the underated tree delay.
set limits [setting LIMITS]
set unclocked {}
set count {}
set worst {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is reached by several clocks: [lmap clock $clocks {get_name $clock}]"
  }
  set clock [get_name [lindex $clocks 0]]
  if {![dict exists $limits $clock]} continue
  set edge [lindex [[lindex $clocks 0] waveform] 0]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set late [expr {$late - $edge}]
  set nominal [expr {($late + $early - $edge) / 2.0}]
  set name [get_full_name $pin]
  set level top
  foreach instance $flat(partitions) {
    if {[string match $instance/* $name]} { set level $instance }
  }
  foreach key [list [list $clock all] [list $clock $level]] {
    dict incr count $key
    if {![dict exists $worst $key] || $late > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $late $nominal $name]
    }
  }
}

# Report
set report [open $flat(out)/insertion_delay.rpt w]
set failed 0
puts $report "Clock insertion delay at $flat(corner), $flat(mode) mode, flat with parasitics (ps)"
puts $report [format "%-10s %-10s %7s %8s %8s %6s  %s" clock level sinks late nominal limit "worst sink"]
dict for {clock limit} $limits {
  if {![dict exists $worst [list $clock all]]} {
    puts $report "FAIL $clock reaches no register"
    set failed 1
    continue
  }
  foreach level [concat all top $flat(partitions)] {
    if {![dict exists $worst [list $clock $level]]} continue
    lassign [dict get $worst [list $clock $level]] late nominal name
    puts $report [format "%-10s %-10s %7d %8.1f %8.1f %6s  %s" $clock $level \
      [dict get $count [list $clock $level]] $late $nominal $limit $name]
  }
  set late [lindex [dict get $worst [list $clock all]] 0]
  if {$late > $limit} {
    puts $report [format "FAIL %s insertion delay %.1f ps over its limit of %s ps" $clock $late $limit]
    set failed 1
  } else {
    puts $report [format "PASS %s insertion delay %.1f ps within %s ps" $clock $late $limit]
  }
}
if {[llength $unclocked]} {
  puts $report "FAIL [llength $unclocked] sinks have no clock, such as [lindex $unclocked 0]"
  set failed 1
}
close $report

set file [open $flat(out)/insertion_delay.rpt r]
puts -nonewline [read $file]
close $file
exit $failed
