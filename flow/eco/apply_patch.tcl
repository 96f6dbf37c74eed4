# Functional ECO on the routed top, first stage: the netlist patch, placed and routed
# The start cells stay where they are. New cells are placed where their pins pull them
# and legalized with every start cell locked; the touched nets are routed again.

source $::env(PROJECT_ROOT)/flow/eco/eco_common.tcl
eco_libraries
read_db [setting DATABASE]
source [setting PATCH]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open [setting REPORT] w]

# Filler cells make way; the second stage (finish_patch.tcl) puts them back.
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts $report "fillers removed $fillers"

global_route -start_incremental

# Nets whose pins change, routed again at the end
set touched [dict create]

proc iterm_of { name pin } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "instance $name not found"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "pin $pin of $name not found"
  }
  return $iterm
}

# Start cells: pins that leave their nets, and dead gates
foreach item $patch_disconnect {
  lassign $item name pin
  set iterm [iterm_of $name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
# Places of the removed gates, where the gates that take their place in the patch stand
set removed_places [dict create]
foreach name $patch_remove {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  dict set removed_places $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
puts $report "cells removed [llength $patch_remove]"

set start_insts [$block getInsts]
set start_places [dict create]
foreach inst $start_insts {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
foreach name $patch_nets {
  odb::dbNet_create $block $name
}

# New cells; a plain flop becomes the scan flop of the same edge, drive and threshold
# voltage, as at the floorplan
set new_insts {}
set scan_flops {}
foreach item $patch_instances {
  lassign $item name master_name pins
  set name [database_name $name]
  if { [regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    set master_name SDF${edge}x${drive}_$suffix
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no cell $master_name"
  }
  if { [$block findInst $name] ne "NULL" } {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach { pin net_name } $pins {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      error "net $net_name not found for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
  if { [string match SDF* $master_name] } {
    lappend scan_flops $inst
  }
}
foreach item $patch_connect {
  lassign $item name pin net_name
  set net [$block findNet $net_name]
  [iterm_of $name $pin] connect $net
  touch $net
}
puts $report "cells added [llength $new_insts], scan flops [llength $scan_flops]"

# First places: each new cell at the mean of the pins on its nets, repeatedly, the
# start cells fixed
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core [$block getCoreArea]
set start_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set start_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
  dict set place [$inst getName] [list $start_x $start_y]
}
set anchored [dict create]
# A gate of a cut stands at the place of the routed driver that it replaces, which the
# frozen layout placed for that path's timing.
if { ![info exists patch_anchors] } {
  set patch_anchors {}
}
foreach item $patch_anchors {
  lassign $item name old_name
  set name [database_name $name]
  if { ![dict exists $removed_places $old_name] } {
    error "anchor $old_name of $name is not a removed gate"
  }
  dict set place $name [dict get $removed_places $old_name]
  dict set anchored $name 1
  puts $report "$name stands at the place of $old_name"
}
proc place_rounds { rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $::new_insts {
      if { [dict exists $::anchored [$inst getName]] } {
        continue
      }
      place_at_mean $inst
    }
  }
}

proc place_at_mean { inst } {
  set new_names $::new_names
  set place $::place
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [$iterm getMTerm] eq "NULL" } {
        continue
      }
      if { [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        set other_name [$other_inst getName]
        if { [dict exists $new_names $other_name] } {
          lassign [dict get $place $other_name] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set ::place [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
}
place_rounds 40
proc set_places {} {
  foreach inst $::new_insts {
    lassign [dict get $::place [$inst getName]] x y
    $inst setLocation [expr { int($x) }] [expr { int($y) }]
    $inst setPlacementStatus PLACED
  }
}
set_places

# A routed net that the patch gives several new loads, or loads far from its own, would
# slow the frozen paths through it: the reset pipeline's outputs, say, reach the new
# registers' resets. Such a net gets one new buffer beside its driver, which drives the
# new loads on a net of the patch, so that the routed net gains one short load.
set split_loads [setting SPLIT_LOADS]
set split_distance [expr { round([setting SPLIT_DISTANCE] * $dbu) }]
set new_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [lsearch -exact $patch_nets [$net getName]] >= 0 } {
      continue
    }
    dict lappend new_loads [$net getName] $iterm
  }
}
set splits 0
dict for { net_name loads } $new_loads {
  set net [$block findNet $net_name]
  set driver NULL
  set bx1 ""
  foreach iterm [$net getITerms] {
    if { [dict exists $new_names [[$iterm getInst] getName]] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
    set box [[$iterm getInst] getBBox]
    if { $bx1 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    } else {
      set bx1 [expr { min($bx1, [$box xMin]) }]
      set by1 [expr { min($by1, [$box yMin]) }]
      set bx2 [expr { max($bx2, [$box xMax]) }]
      set by2 [expr { max($by2, [$box yMax]) }]
    }
  }
  if { $driver eq "NULL" } {
    continue
  }
  set far 0
  foreach iterm $loads {
    lassign [dict get $place [[$iterm getInst] getName]] x y
    if { $x < $bx1 - $split_distance || $x > $bx2 + $split_distance || $y < $by1 - $split_distance || $y > $by2 + $split_distance } {
      set far 1
    }
  }
  if { [llength $loads] < $split_loads && !$far } {
    continue
  }
  incr splits
  set name eco_split_$splits
  set split_net [odb::dbNet_create $block eco_split_net_$splits]
  set buffer [odb::dbInst_create $block [$db findMaster [setting SPLIT_BUFFER]] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split_net
  }
  touch $net
  touch $split_net
  lappend new_insts $buffer
  dict set new_names $name 1
  dict set place $name [center [$driver getInst]]
  dict set anchored $name 1
}
puts $report "routed nets whose new loads took a buffer beside their driver $splits"
set_places

# Clock, scan enable and chain of each new flop: from the nearest start flop on the same
# clock net in the new netlist, which the flop then follows in that flop's chain
proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

foreach item $patch_flops {
  lassign $item name siblings
  set name [database_name $name]
  set inst [$block findInst $name]
  set best NULL
  set best_distance 0
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    if { $sibling eq "NULL" } {
      continue
    }
    set chain_next NULL
    set out [[$sibling findITerm QN] getNet]
    if { $out eq "NULL" } {
      continue
    }
    foreach load [$out getITerms] {
      if { [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI" && [$load getInst] ne $sibling } {
        set chain_next $load
      }
    }
    if { $chain_next eq "NULL" || ![string match SDF* [[[$chain_next getInst] getMaster] getName]] } {
      continue
    }
    if { [[$chain_next getInst] findITerm CLK] eq "NULL" } {
      continue
    }
    set d [distance $inst $sibling]
    if { $best eq "NULL" || $d < $best_distance } {
      set best $sibling
      set best_distance $d
      set best_next $chain_next
    }
  }
  if { $best eq "NULL" } {
    error "no start flop with a chain successor beside new flop $name"
  }
  lassign [center $best] anchor_x anchor_y
  dict set place $name [list $anchor_x $anchor_y]
  dict set anchored $name 1
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm QN] getNet]
  $best_next disconnect
  [$inst findITerm SI] connect $chain_net
  $best_next connect [[$inst findITerm QN] getNet]
  touch $clock
  touch [[$best findITerm SE] getNet]
  touch $chain_net
  touch [[$inst findITerm QN] getNet]
  puts $report [format "flop %s after %s in its chain, clock %s, %.1f um away" $name [$best getName] \
    [$clock getName] [expr { double($best_distance) / $dbu }]]
}

# The flops stand beside the flop that they follow. The gates are then spread by the
# global placer among the start cells, which stay fixed, and all new cells legalized.
place_rounds 40
set_places
set locked {}
foreach inst $start_insts {
  if { [$inst isPlaced] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name [dict keys $anchored] {
  [$block findInst $name] setPlacementStatus LOCKED
}
# Sites of padding on each side of a new cell leave room for the wires of the patch,
# which meet the crowded read control at the centre.
set padding [setting PLACE_PADDING]
foreach inst $new_insts {
  set_placement_padding -instances [get_cells [$inst getName]] -left $padding -right $padding
}
if { [setting PLACE_DENSITY] > 0 } {
  global_placement -incremental -density [setting PLACE_DENSITY] -skip_io
}
foreach name [dict keys $anchored] {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach inst $new_insts {
  dict set place [$inst getName] [center $inst]
}
detailed_placement -max_displacement [list [setting MAX_DISPLACEMENT_X] [setting MAX_DISPLACEMENT_Y]]
check_placement
set moved 0
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  lassign [center $inst] cx cy
  set moved [expr { max($moved, abs($cx - $x) + abs($cy - $y)) }]
}
puts $report [format "largest legalization move of a new cell %.1f um" [expr { double($moved) / $dbu }]]

# Repair of the new logic at the slow corner, with every start cell and net untouched
# and every start cell still locked in place, since the repair legalizes its neighbours.
# The new flops stand beside the flops whose clock they share, which can be far from
# the logic that they feed, so their nets get buffers as the frozen ones did.
eco_timing_modes
set new_cells [dict create]
foreach inst $new_insts {
  dict set new_cells [$inst getName] 1
}
set patch_net_names [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] } {
      dict set patch_net_names [$net getName] 1
    }
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $new_cells]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [dict keys $patch_net_names]]
estimate_parasitics -placement
repair_design
# The repair may rebuild cones of the new logic; the clock tree stays as it is.
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -skip_last_gasp -skip_cell_moves -skip_placing_again
set start_names [dict create]
foreach inst $start_insts {
  dict set start_names [$inst getName] 1
}
set new_insts {}
set added_by_repair 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_names $name] } {
    lappend new_insts $inst
    if { ![dict exists $new_cells $name] } {
      incr added_by_repair
    }
  }
}
puts $report "cells added by repair $added_by_repair, new cells after repair [llength $new_insts]"
detailed_placement -max_displacement [list [setting MAX_DISPLACEMENT_X] [setting MAX_DISPLACEMENT_Y]]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      touch [$iterm getNet]
    }
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_wns

# New cells in the strips that the frozen floorplan keeps free of cells
set in_strips 0
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set area [$blockage getBBox]
    if { [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] } {
      incr in_strips
      break
    }
  }
}
puts $report "new cells in the blocked strips $in_strips"

# Routing of the touched nets
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets rerouted $rerouted"

set touched_file [open [setting TOUCHED_NETS] w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
global_route -end_incremental -congestion_report_file [setting CONGESTION_REPORT]
detailed_route -droute_end_iter 64 -verbose 1 -output_drc [setting DRC_REPORT]
source [setting PROJECT_ROOT]/tools/layout_procs.tcl
set left [mend_routes]
puts $report "routing violations after mending $left"

# Nets that the violations name lose their wires and are routed again, a few rounds
proc violation_nets { path } {
  set names {}
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match net:* $source] } {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

# Signal nets other than clocks whose wires come within a margin of a violation's box.
# The router can then lay the violation's nets and their neighbours out again together,
# where the violation's nets alone find no room between wires that stay.
# The routing level of a layer; a cut layer stands half-way between its metals.
proc layer_level { name } {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if { $layer eq "NULL" } {
    error "violation on an unknown layer $name"
  }
  if { [$layer getRoutingLevel] > 0 } {
    return [$layer getRoutingLevel]
  }
  return [expr { [[$layer getLowerLayer] getRoutingLevel] + 0.5 }]
}

proc violation_boxes { path } {
  set boxes {}
  set file [open $path r]
  set type ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {violation type:\s*(.*)$} $line -> type] } {
      continue
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer] } {
      if { $type ne "Outside Die" } {
        lappend boxes [list $x1 $y1 $x2 $y2 [layer_level $layer]]
      }
    }
  }
  close $file
  return $boxes
}

# A start net whose driver has little setup slack keeps its wires when it is only a
# neighbour of a violation: routed again round a crowded column, such a net can come
# back longer and make a frozen path miss.
proc critical_net { net } {
  if { ![info exists ::critical_cache] } {
    set ::critical_cache [dict create]
  }
  set name [$net getName]
  if { [dict exists $::critical_cache $name] } {
    return [dict get $::critical_cache $name]
  }
  set critical 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if { $slack ne "" && $slack < [setting REROUTE_KEEP_SLACK] } {
        set critical 1
      }
    }
  }
  dict set ::critical_cache $name $critical
  return $critical
}

proc nets_near { boxes margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grown {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 level
    lappend grown [list [expr { round(($x1 - $margin) * $dbu) }] [expr { round(($y1 - $margin) * $dbu) }] \
      [expr { round(($x2 + $margin) * $dbu) }] [expr { round(($y2 + $margin) * $dbu) }] $level]
  }
  set names {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
      continue
    }
    # The pins' box first, then the wire's shapes
    set bx1 ""
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if { $bx1 eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
      } else {
        set bx1 [expr { min($bx1, [$box xMin]) }]
        set by1 [expr { min($by1, [$box yMin]) }]
        set bx2 [expr { max($bx2, [$box xMax]) }]
        set by2 [expr { max($by2, [$box yMax]) }]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if { $bx1 eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
      } else {
        set bx1 [expr { min($bx1, [$box xMin]) }]
        set by1 [expr { min($by1, [$box yMin]) }]
        set bx2 [expr { max($bx2, [$box xMax]) }]
        set by2 [expr { max($by2, [$box yMax]) }]
      }
    }
    if { $bx1 eq "" } {
      continue
    }
    set candidate 0
    foreach box $grown {
      lassign $box gx1 gy1 gx2 gy2
      if { $bx1 <= $gx2 && $bx2 >= $gx1 && $by1 <= $gy2 && $by2 >= $gy1 } {
        set candidate 1
        break
      }
    }
    if { !$candidate } {
      continue
    }
    $itr begin [$net getWire]
    set near 0
    while { !$near && [$itr next $shape] } {
      set sx1 [$shape xMin]
      set sy1 [$shape yMin]
      set sx2 [$shape xMax]
      set sy2 [$shape yMax]
      # A via counts on every layer; a wire on its own metal and the next ones
      set level ""
      if { ![$shape isVia] } {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      foreach box $grown {
        lassign $box gx1 gy1 gx2 gy2 box_level
        if { $level ne "" && abs($level - $box_level) > 1 } {
          continue
        }
        if { $sx1 <= $gx2 && $sx2 >= $gx1 && $sy1 <= $gy2 && $sy2 >= $gy1 } {
          set near 1
          break
        }
      }
    }
    if { $near && ![critical_net $net] } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Each round takes the violations' nets and their neighbours within a margin that grows
# round by round.
for { set round 1 } { $round <= [setting REROUTE_ROUNDS] && $left > 0 } { incr round } {
  set names [violation_nets [setting DRC_REPORT]]
  set margin [expr { [setting REROUTE_MARGIN] * $round }]
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
  set ::critical_cache [dict create]
  set near [nets_near [violation_boxes [setting DRC_REPORT]] $margin]
  set names [lsort -unique [concat $names $near]]
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      dict set touched $name 1
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc [setting DRC_REPORT]
  set left [mend_routes]
  set kept 0
  dict for { name critical } $::critical_cache {
    incr kept $critical
  }
  puts $report [format "round %d: %d nets of the violations and within %.1f um of them routed again, %d neighbours kept for their slack, violations after mending %d" \
    $round $count $margin $kept $left]
}
set touched_file [open [setting TOUCHED_NETS] w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts $report "nets rerouted [dict size $touched]"

# The cells that the stage added, for the next stage
set new_file [open [setting NEW_CELLS] w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_places [$inst getName]] } {
    puts $new_file [$inst getName]
  }
}
close $new_file

# No start cell may have moved.
set moved_cells {}
dict for { name place } $start_places {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place } {
    lappend moved_cells $name
  }
}
puts $report "start cells moved [llength $moved_cells]"
close $report
if { [llength $moved_cells] > 0 } {
  error "[llength $moved_cells] start cells moved, first [lrange $moved_cells 0 4]"
}
write_db [setting OUT_DATABASE]
