# Slew ECO on the routed database
# The routed repair leaves some hundreds of pins over the slew limit at SS, on
# nets that the router took round the crowded M6 over the centre SRAM pairs,
# most of them driven by a small cell. Each such driver is swapped for the cell
# of the same function whose drive brings the slew under the target, or gets a
# buffer beside it where no such cell exists, and only the nets of moved cells
# are routed again.

set block [ord::get_db_block]
if { ![info exists ::slew_eco_buffers] } {
  set ::slew_eco_buffers 0
}
set target $::env(TOP_SLEW_ECO_TARGET)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Worst slew on each driven net at the slow corner, from the violators' report
set report [file join $::env(TOP_REPORTS) slew_eco_violators.rpt]
report_check_types -max_slew -violators -scene slow > $report
set worst_slew [dict create]
set in [open $report]
while { [gets $in line] >= 0 } {
  if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit slew] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if { ![dict exists $worst_slew $name] || [dict get $worst_slew $name] < $slew } {
    dict set worst_slew $name $slew
  }
}
close $in

# The stronger cell: the same name with a larger drive number
proc stronger_cell { cell_name factor } {
  if { ![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $cell_name -> stem drive fast tail] } {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells -quiet */${stem}*${tail}] {
    if { ![regexp {x(\d+)f?_ASAP7} [get_name $lib_cell] -> other] || $other <= $drive } {
      continue
    }
    if { [string match "${stem}\[0-9\]*" [get_name $lib_cell]] && $other >= $drive * $factor && $other < $best_drive } {
      set best [get_name $lib_cell]
      set best_drive $other
    }
  }
  return $best
}

# A driver with no stronger cell of its function gets a buffer beside it for all
# of its loads.
global_route -start_incremental
set swapped 0
set buffered 0
set dbu [$block getDbUnitsPerMicron]
dict for { name slew } $worst_slew {
  set inst [get_cells $name]
  set cell [get_name [get_lib_cells -of_objects $inst]]
  set stronger [stronger_cell $cell [expr { $slew / $target }]]
  if { $stronger ne "" } {
    replace_cell $inst $stronger
    incr swapped
    continue
  }
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if { [llength $loads] == 0 } {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set index [incr ::slew_eco_buffers]
  insert_buffer -buffer_cell $::env(TOP_SLEW_ECO_BUFFER) -load_pins [get_full_name $loads] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name slew_eco_$index -net_name slew_eco_net_$index
  incr buffered
}
puts "Slew ECO: [dict size $worst_slew] drivers over $target, $swapped swapped for stronger cells, $buffered buffered"
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
