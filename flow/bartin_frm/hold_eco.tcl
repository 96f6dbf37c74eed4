# Hold ECO on the routed database
# The routed repair leaves a few hundred hold misses of a few ps. Most are
# fec_data inputs into the partitions' pins at FF, because the spines deliver
# the clock there later than the repair behind the clock trees expected. The
# first flop of each scan chain takes scan_in straight from its port, whose net
# the repair leaves alone. Each endpoint below the margin gets one more hold
# buffer where its setup slack allows it, and only the changed nets are routed
# again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::hold_eco_modes { func { slow fast } shift { shift_slow shift_fast } }

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Output ports
# A port's budget counts from the register nearest the mean clock arrival. In flat
# timing that register lies inside a partition, 7 to 12 ps later than in the top's
# own timing, so the chip sees an output's hold that much tighter than here, and
# outputs take a margin of their own. An output port's buffer is the load that a
# new buffer drives.
proc hold_load { name } {
  set port [get_ports -quiet $name]
  if { $port eq "" } {
    return $name
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
  if { $driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
    puts "Hold ECO: $name left, no port buffer drives it"
    return ""
  }
  return [get_full_name [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]]
}

proc hold_endpoints { margin port_margin } {
  set endpoints {}
  foreach { mode scenes } $::hold_eco_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scenes -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr { max($margin, $port_margin) }]] {
      set end [get_full_name [get_property $path endpoint]]
      set limit [expr { [get_ports -quiet $end] eq "" ? $margin : $port_margin }]
      if { [get_property $path slack] >= $limit } {
        continue
      }
      set load [hold_load $end]
      if { $load ne "" && [lsearch -exact $endpoints $load] < 0 } {
        lappend endpoints $load
      }
    }
  }
  set_mode func
  return $endpoints
}

proc setup_slack { name } {
  set worst 1e9
  foreach { mode scenes } $::hold_eco_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes $scenes -to [get_pins $name]] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  set_mode func
  return $worst
}

set endpoints [hold_endpoints $::env(TOP_HOLD_ECO_MARGIN) $::env(TOP_HOLD_ECO_PORT_MARGIN)]
set chosen {}
foreach name $endpoints {
  if { [setup_slack $name] >= $::env(TOP_HOLD_ECO_SETUP_KEEP) } {
    lappend chosen $name
  } else {
    puts "Hold ECO: $name left, its setup slack is under $::env(TOP_HOLD_ECO_SETUP_KEEP) ps"
  }
}
puts "Hold ECO: [llength $chosen] of [llength $endpoints] endpoints below $::env(TOP_HOLD_ECO_MARGIN) ps, or $::env(TOP_HOLD_ECO_PORT_MARGIN) ps at outputs, get a buffer"

# The buffer starts at the net's driving cell, or at the endpoint's cell where a
# port drives the net, and detailed placement finds it a site.
global_route -start_incremental
set index 0
foreach name $chosen {
  set pin [get_pins $name]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set near [expr { $driver ne "" ? [get_cells -of_objects $driver] : [get_cells -of_objects $pin] }]
  lassign [[$block findInst [get_full_name $near]] getLocation] x y
  insert_buffer -buffer_cell $::env(TOP_HOLD_ECO_CELL) -load_pins [list $name] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  incr index
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "Hold ECO: [llength [hold_endpoints 0 0]] endpoints still below 0 ps"
