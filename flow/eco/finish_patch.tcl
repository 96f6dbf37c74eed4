# Functional ECO on the routed top, second stage: hold and limits of the routed patch on
# extracted wires, then fill
# The first stage (apply_patch.tcl) leaves the patch placed and routed without fill, with
# the list of the cells that it added and of the nets that it routed again. The start
# cells stay locked here too, and no start cell may move.

source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl
eco_libraries
read_db [setting DATABASE]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open [setting REPORT] a]
source [setting PROJECT_ROOT]/tools/layout_procs.tcl
eco_timing_modes

set new_names [dict create]
set file [open [setting NEW_CELLS] r]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_names $name 1
}
close $file
set touched [dict create]
set file [open [setting TOUCHED_NETS] r]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file
set start_places [dict create]
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend locked $inst
    }
  }
}
puts $report "second stage: [dict size $new_names] new cells, [dict size $start_places] start cells"

# Setup on extracted wires at the slow corner: the new cells may be sized, and their
# nets and the start nets that the stage routed again may be buffered, since a reroute
# round a crowded column can lengthen a frozen path. The start cells keep their size
# and place, and the routes are made again after each round.
proc setup_repair { rounds label } {
  global block start_places touched locked report
  if { $rounds <= 0 } {
    return
  }
  set own {}
  set own_nets [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $start_places [$inst getName]] } {
      lappend own [$inst getName]
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          dict set own_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells $own]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set own_nets $name 1
    }
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets [dict keys $own_nets]]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_routed_database $rounds [setting ROUTED_SETUP_MARGIN] 0 [setting RCX_RULES]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      incr changed
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni { POWER GROUND } } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set left [mend_routes]
  puts $report "$label setup repair on extracted wires: $changed cells added or sized, violations after mending $left"
}
setup_repair [setting ROUTED_REPAIR_ROUNDS] first

# Hold at both corners in every mode, on extracted wires. An endpoint of a new cell
# below HOLD_MARGIN_NEW, or of a start cell below HOLD_MARGIN_START, gets one more hold
# buffer beside its cell where its setup slack allows, a pass at a time,
# and the changed nets are routed again.
set hold_modes { func slow func fast shift shift_slow shift shift_fast capture capture_slow capture_fast }
proc hold_endpoints { margin_new margin_start } {
  set endpoints [dict create]
  foreach { mode scene } $::hold_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin_new] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if { $cell eq "" } {
        # A port's hold is the frozen top's, and a buffer on it would change its pins.
        continue
      }
      set inst [[sta::sta_to_db_inst $cell] getName]
      set margin [expr { [dict exists $::start_places $inst] ? $margin_start : $margin_new }]
      if { $slack < $margin && (![dict exists $endpoints $end] || $slack < [dict get $endpoints $end]) } {
        dict set endpoints $end $slack
      }
    }
  }
  set_mode func
  return $endpoints
}

proc setup_slack { name } {
  set worst 1e9
  foreach { mode scene } { func slow } {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes $scene -to [get_pins $name]] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  set_mode func
  return $worst
}

set hold_buffers 0
for { set pass 1 } { $pass <= [setting HOLD_PASSES] } { incr pass } {
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
  set endpoints [hold_endpoints [setting HOLD_MARGIN_NEW] [setting HOLD_MARGIN_START]]
  set chosen {}
  dict for { name slack } $endpoints {
    if { [setup_slack $name] >= [setting HOLD_SETUP_KEEP] } {
      lappend chosen $name
    } else {
      puts $report "hold pass $pass: $name left at [format %.1f $slack] ps, its setup slack is short"
    }
  }
  puts $report "hold pass $pass: [dict size $endpoints] endpoints below their margin, [llength $chosen] get a buffer"
  if { [llength $chosen] > [setting HOLD_MAX_BUFFERS] } {
    close $report
    error "hold pass $pass: [llength $chosen] endpoints below their margin, more than [setting HOLD_MAX_BUFFERS]; the margins or the timing are wrong"
  }
  if { [llength $chosen] == 0 } {
    break
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  foreach name $chosen {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    # Beside the endpoint's cell, so that the weak hold cell drives a short wire
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set old_net [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell [setting HOLD_CELL] -load_pins [list $name] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    # The tool may add a suffix to the names given: the new net is the one at the pin.
    set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if { $new_net eq "NULL" || $new_net eq $old_net } {
      error "hold buffer at $name: no new net at the pin"
    }
    foreach routed [list $old_net $new_net] {
      if { [$routed getWire] ne "NULL" } {
        odb::dbWire_destroy [$routed getWire]
      }
      dict set touched [$routed getName] 1
    }
    incr hold_buffers
  }
  detailed_placement -max_displacement [list [setting MAX_DISPLACEMENT_X] [setting MAX_DISPLACEMENT_Y]]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc [setting DRC_REPORT]
  set left [mend_routes]
  puts $report "hold pass $pass: violations after mending $left"
}
extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
set endpoints [hold_endpoints 0 0]
puts $report "hold buffers added $hold_buffers, endpoints below 0 ps after them [dict size $endpoints]"

# Slew and capacitance on extracted wires: the nets that break a limit, less a margin,
# get buffers and their new cells larger sizes. They include the start flops' scan
# outputs that now reach a new flop. Start cells keep their size and place.
proc limit_violator_nets { path } {
  report_check_types -max_slew -max_capacitance -violators > $path
  set names [dict create]
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      error "limit violation at $name, which names no pin or port"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net eq "NULL" } {
      error "limit violation at $name, which has no net"
    }
    dict set names [$net getName] 1
  }
  close $file
  return [dict keys $names]
}

if { [setting LIMIT_REPAIR] } {
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
  set_mode func
  set_max_transition [expr { [setting SLEW_LIMIT] * (1 - [setting SLEW_MARGIN] / 100.0) }] [current_design]
  set changeable [limit_violator_nets [setting LIMIT_REPORT]]
  puts $report "limit repair: [llength $changeable] nets over the limits less [setting SLEW_MARGIN]%"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_touch [get_cells *]
  set own {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller] } {
      lappend own [$inst getName]
    }
  }
  unset_dont_touch [get_cells $own]
  set_dont_touch [get_nets *]
  if { [llength $changeable] > 0 } {
    unset_dont_touch [get_nets $changeable]
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_design -cap_margin [setting SLEW_MARGIN]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$iterm getSigType] ni { POWER GROUND } } {
          if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
          }
          dict set touched [$net getName] 1
        }
      }
    }
  }
  detailed_placement -max_displacement [list [setting MAX_DISPLACEMENT_X] [setting MAX_DISPLACEMENT_Y]]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  global_route -end_incremental
  if { $changed > 0 } {
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc [setting DRC_REPORT]
  }
  set left [mend_routes]
  puts $report "limit repair: $changed cells added or sized, violations after mending $left"
}


# The hold buffers and the limit repair route nets again, so setup gets a last look.
setup_repair [setting FINAL_REPAIR_ROUNDS] last

set touched_file [open [setting TOUCHED_NETS_ALL] w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts $report "nets rerouted in all [dict size $touched]"

filler_placement [setting FILL_CELLS]
global_connect
check_placement

# No start cell may have moved.
set moved_cells {}
dict for { name place } $start_places {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place } {
    lappend moved_cells $name
  }
}
puts $report "start cells moved in the second stage [llength $moved_cells]"
close $report
if { [llength $moved_cells] > 0 } {
  error "[llength $moved_cells] start cells moved, first [lrange $moved_cells 0 4]"
}
write_db [setting OUT_DATABASE]
