# Worst setup and hold path of each group of boundary pins, by port name stem

# fec_data_3[17] and fec_data_0 both belong to fec_data, scan_in[4] to scan_in.
proc port_stem {name} {
  regsub {\[\d+\]$} $name {} name
  regsub {_?\d+$} $name {} name
  return $name
}

# {stem pins} of the given pins or ports, checked against the expected stems
proc group_by_stem {objects expected ignored what} {
  set groups {}
  foreach object $objects {
    set stem [port_stem [get_name $object]]
    if {$stem in $ignored} continue
    if {$stem ni $expected} {
      error "$what [get_full_name $object] belongs to no group ($stem)"
    }
    dict lappend groups $stem $object
  }
  foreach stem $expected {
    if {![dict exists $groups $stem]} { error "no $what belongs to group $stem" }
  }
  return $groups
}

# A pin or port is held when case analysis gives its net a constant.
proc held {object} {
  if {[sta::object_type $object] eq "Port"} {
    return [expr {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}}]
  }
  if {![get_property $object is_hierarchical]} {
    return [expr {[sta::pin_sim_logic_value $object] in {0 1}}]
  }
  set net [get_nets -of_objects $object]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [sta::pin_sim_logic_value $pin] in {0 1}} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} { return 1 }
  }
  return 0
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

# Worst path among those that the options select:
# {status slack startpoint endpoint launch capture bound}
# The status is timed, held (every object constant) or untimed. bound is yes for a path
# under set_max_delay.
proc worst_path {side objects args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    set constant 1
    foreach object $objects {
      if {![held $object]} { set constant 0; break }
    }
    return [list [expr {$constant ? "held" : "untimed"}] - - - - - -]
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} { error "slack $slack not understood" }
  list timed [format %.2f $slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [expr {[$end is_path_delay] ? "yes" : "no"}]
}

# The session must have read scripts/comparison_sdc.tcl ahead of the mode's SDC.
proc require_comparison_sdc {} {
  if {[info commands set_max_delay_as_written] eq "" || ![info exists ::clock_tree_built] || $::clock_tree_built} {
    error "the SDC was read without scripts/comparison_sdc.tcl ahead of it"
  }
}

set boundary_header {kind group check status slack startpoint endpoint launch capture bound}

proc write_rows {path header rows} {
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows { puts $file [join $row \t] }
  close $file
}
