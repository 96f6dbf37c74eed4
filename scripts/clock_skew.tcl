# Clock skew per domain within the top, across the hierarchy, and at every crossing register pair
source [file join [file dirname [info script]] load_flat.tcl]

# Nominal latency of the rising edge: the mean of early and late, which is the
# underated tree delay, so that the derates do not count as skew.
proc latency {pin} {
  global nominal
  if {[dict exists $nominal $pin]} { return [dict get $nominal $pin] }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set value [expr {($late + $early) / 2.0 - [lindex [[lindex $clocks 0] waveform] 0]}]
  dict set nominal $pin $value
  return $value
}
set nominal {}

proc level_of {name} {
  foreach instance $::flat(partitions) {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

# Sinks by domain
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ [setting MACROS]"] {
  set sinks [concat $sinks [get_pins -quiet -of_objects $macro -filter "is_register_clock == 1"]]
}
set domains [setting DOMAINS]
set spread {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  if {$clock ni $domains} continue
  set value [latency $pin]
  set name [get_full_name $pin]
  foreach scope [list hierarchy [expr {[level_of $name] eq "top" ? "top" : "partitions"}]] {
    set key [list $clock $scope]
    if {![dict exists $spread $key]} {
      dict set spread $key [list $value $name $value $name 0]
    }
    lassign [dict get $spread $key] low low_pin high high_pin count
    if {$value < $low} { set low $value; set low_pin $name }
    if {$value > $high} { set high $value; set high_pin $name }
    dict set spread $key [list $low $low_pin $high $high_pin [incr count]]
  }
}

# Crossing pairs
# Each endpoint with a path between two different clocks of the family is traced
# back through enabled timing arcs to its start registers, and every one of those
# on the launch clock makes a pair.
set crossing_clocks [setting CROSSING_CLOCKS]
set crossings {}
foreach launch $crossing_clocks {
  foreach capture $crossing_clocks {
    if {$launch eq $capture} continue
    # Path ends die with the next search, so only their endpoints are kept.
    set endpoints [lmap end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1] {get_property $end endpoint}]
    set pairs 0
    set worst {0 - -}
    foreach endpoint $endpoints {
      set to [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"]
      if {[llength $to] != 1} {
        error "[get_full_name $endpoint] has no capture clock pin"
      }
      set starts [get_fanin -to $endpoint -startpoints_only -only_cells -flat -trace_arcs enabled]
      set found 0
      foreach from [get_pins -quiet -of_objects $starts -filter "is_register_clock == 1"] {
        set clocks [get_property $from clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $launch} continue
        incr found
        set skew [expr {[latency $to] - [latency $from]}]
        if {abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [get_full_name $from] [get_full_name $to]]
        }
      }
      # A path from an input port alone is no register pair.
      if {!$found && 1 ni [lmap start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {get_property $start is_port}]} {
        error "no $launch register found behind [get_full_name $endpoint]"
      }
      incr pairs $found
    }
    dict set crossings [list $launch $capture] [list $pairs {*}$worst]
  }
}

# Report
set limit(top) [setting TOP_LIMIT]
set limit(hierarchy) [setting HIERARCHY_LIMIT]
set limit(crossing) [setting CROSSING_LIMIT]
set failed 0
set report [open $flat(out)/clock_skew.rpt w]
puts $report "Clock skew at $flat(corner), $flat(mode) mode, flat with parasitics, nominal latencies (ps)"
puts $report ""
puts $report [format "%-10s %-11s %7s %8s %8s %8s %6s  %s" clock scope sinks earliest latest skew limit "latest sink / earliest sink"]
foreach clock $domains {
  foreach scope {top partitions hierarchy} {
    # A domain may live in the partitions alone, but it must reach some register.
    if {![dict exists $spread [list $clock $scope]]} {
      if {$scope eq "hierarchy"} {
        puts $report "FAIL $clock reaches no register"
        set failed 1
      } else {
        puts $report [format "%-10s %-11s %7d" $clock $scope 0]
      }
      continue
    }
    lassign [dict get $spread [list $clock $scope]] low low_pin high high_pin count
    set skew [expr {$high - $low}]
    puts $report [format "%-10s %-11s %7d %8.1f %8.1f %8.1f %6s  %s / %s" $clock $scope $count $low $high $skew \
      [expr {$scope eq "partitions" ? "" : $limit($scope)}] $high_pin $low_pin]
    if {$scope ne "partitions" && $skew > $limit($scope)} {
      puts $report [format "FAIL %s skew %s %.1f ps over %s ps" $clock $scope $skew $limit($scope)]
      set failed 1
    }
  }
}
puts $report ""
puts $report [format "%-22s %7s %8s %6s  %s" "launch to capture" pairs skew limit "launch sink / capture sink"]
dict for {key value} $crossings {
  lassign $value count skew from to
  puts $report [format "%-22s %7d %8.1f %6s  %s / %s" [join $key " to "] $count $skew $limit(crossing) $from $to]
  if {abs($skew) > $limit(crossing)} {
    puts $report [format "FAIL %s crossing skew %.1f ps over %s ps" [join $key " to "] $skew $limit(crossing)]
    set failed 1
  }
}
if {![llength [dict keys $crossings]] || [tcl::mathop::+ {*}[lmap value [dict values $crossings] {lindex $value 0}]] == 0} {
  puts $report "FAIL no crossing register pair found"
  set failed 1
}
puts $report [expr {$failed ? "FAIL clock skew" : "PASS clock skew"}]
close $report

set file [open $flat(out)/clock_skew.rpt r]
puts -nonewline [read $file]
close $file
exit $failed
