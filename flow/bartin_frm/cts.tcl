# Top clock structure: port trunks, partition spines, register trees and balance

# The flow sources this inside a procedure, and the procedures below share these.
global block dbu row_height site_width row_orient fixed_boxes band_y

source $::env(PROJECT_ROOT)/tools/layout_procs.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc centre_of { box } {
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc output_net { inst_name pin_name } {
  return [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
}

# Orientation of the rows by their height above the die's foot
foreach row [$block getRows] {
  set row_orient([expr { round([[$row getBBox] yMin] / ($row_height * $dbu)) }]) [$row getOrient]
}

# Puts a new cell at x on the row at or above y, in the row's orientation. With
# FIRM the legalizer moves the cells round it instead.
proc put_on_row { inst x y status } {
  set inst [$::block findInst [get_name $inst]]
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr { round(($x - $width / 2.0) / $::site_width) * $::site_width }]
  set row [expr { int(ceil($y / $::row_height - 1e-6)) }]
  $inst setPlacementStatus PLACED
  $inst setOrient $::row_orient($row)
  set y_dbu [expr { round($row * $::row_height * $::dbu) }]

  # Fixed cells such as taps, and the blocked strips beside the centre pairs, are
  # stepped round, a site at a time either way.
  for { set step 0 } { $step < 800 } { incr step } {
    set x_try [expr { $x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $::site_width }]
    $inst setLocation [expr { round($x_try * $::dbu) }] $y_dbu
    if { ![overlaps_fixed $inst] } {
      if { $status eq "FIRM" } {
        set box [$inst getBBox]
        lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      $inst setPlacementStatus $status
      return $inst
    }
  }
  utl::error FLW 40 "No free place for [$inst getName] near $x, $y."
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps_fixed { inst } {
  set box [$inst getBBox]
  foreach other $::fixed_boxes {
    lassign $other x_min y_min x_max y_max
    if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
      return 1
    }
  }
  return 0
}

proc pin_names { iterms } {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

set clock_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hand_placed {}

# Partition rows and the band above them
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "frm_slice" } {
    lappend slices $inst
  }
}
set band_y [microns [[[lindex $slices 0] getBBox] yMax]]

# Root cells
# The muxes and divider gates keep the cells of the RTL, so that the divided
# clocks lag core_clk by one ICGx2, as the partition's constraints assume.
set root_cells {u_clock_root.u_core_mux.u_mux u_clock_root.u_ring_mux.u_mux
  u_clock_root.u_div2_gate.u_icg u_clock_root.u_div4_gate.u_icg}
foreach name $root_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Root nets
set core_net [output_net u_clock_root.u_core_mux.u_mux Y]
set ring_net [output_net u_clock_root.u_ring_mux.u_mux Y]
set div2_net [output_net u_clock_root.u_div2_gate.u_icg GCLK]
set div4_net [output_net u_clock_root.u_div4_gate.u_icg GCLK]

# Port trunks
# core_clk and scan_clk enter at the middle of the south edge and run north in
# the channel to the root. ring_clk enters on the west edge, level with the band,
# and gets a repeater every 60 um along the band to the root.
set port [$block findBTerm core_clk]
lassign [centre_of [$port getBBox]] x y
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$port getNet] getName] \
  -buffer_name core_clk_port -net_name core_clk_trunk]
lappend hand_placed [put_on_row $buffer $x 0.0 PLACED]

set port [$block findBTerm ring_clk]
lassign [centre_of [$port getBBox]] port_x port_y
set mux [$block findInst u_clock_root.u_ring_mux.u_mux]
lassign [centre_of [$mux getBBox]] mux_x mux_y
set repeaters [expr { int(ceil(($mux_x - $port_x) / 60.0)) }]
for { set index [expr { $repeaters - 1 }] } { $index >= 0 } { incr index -1 } {
  set x [expr { $port_x + 0.5 + $index * ($mux_x - $port_x) / $repeaters }]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$port getNet] getName] \
    -buffer_name ring_clk_trunk -net_name ring_clk_trunk]
  lappend hand_placed [put_on_row $buffer $x $port_y PLACED]
}

# Partition spines
# core_clk, div2_clk and div4_clk each reach the eight partition pins through
# the same binary tree along the band: a root buffer at the centre, a node over
# the middle of each half, and a node between each pair of partitions, which
# drives the two pins. Every branch of a level has the same length and the same
# cell, and the three trees differ only by their pins' offset, so the pins of all
# partitions are reached together. The divided spines start at their clock
# gates, one gate after core_clk. The branches keep to M6 and M7 at twice the
# spacing. They keep the least width, because the width table of those layers
# has nothing between 32 nm and 160 nm, and the router drew a wider rule at
# 32 nm while the estimates priced it at 64 nm.
create_ndr -name clock_spine -spacing *2

proc spine_buffer { clock level cell loads x y } {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [pin_names $loads] \
    -buffer_name ${clock}_spine_$level -net_name ${clock}_spine_$level]
  set inst [put_on_row $buffer $x $y FIRM]
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr clock_spine -net [$net getName]
  keep_net_on_layers [$net getName] M6-M7
  return [list $x $inst]
}

proc build_spine { clock net row } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "frm_slice" } {
      lassign [centre_of [$iterm getBBox]] x y
      lappend pins [list $x $iterm]
    }
  }
  set pins [lsort -real -index 0 $pins]

  # Rows count from the first one clear of the partitions' halo, which need not
  # start on the partitions' top edge.
  set first_row [expr { ceil(($::band_y + $::env(TOP_MACRO_HALO)) / $::row_height - 1e-6) }]
  set y [expr { ($first_row + $row - 1) * $::row_height }]

  set level $pins
  foreach name {pair half root} cell {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
    set upper {}
    foreach {west east} $level {
      set x [expr { ([lindex $west 0] + [lindex $east 0]) / 2.0 }]
      set loads {}
      foreach node [list $west $east] {
        set object [lindex $node 1]
        if { [$object getTypeName] eq "dbInst" } {
          set object [$object findITerm A]
        }
        lappend loads $object
      }
      lappend upper [spine_buffer $clock $name $cell $loads $x $y]
    }
    set level $upper
  }

  set cells {}
  foreach inst [$::block getInsts] {
    if { [string match ${clock}_spine_* [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

foreach clock {core div2 div4} net [list $core_net $div2_net $div4_net] row {1 3 5} {
  set spine_cells_of($clock) [build_spine $clock $net $row]
  set hand_placed [concat $hand_placed $spine_cells_of($clock)]
}

# Register trees
# The SRAM clock pins leave the core net while the trees are built, so that the
# tree builder puts them on no macro tree of their own; they are hung on the
# register tree afterwards. The top's registers hang on a buffer of their own
# beside the root, apart from the spine and the divider gates.
set sram_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master eq "fakeregfile_128x64" } {
    lappend sram_pins $iterm
  } elseif { [string match ICGx2* $master] && [string match u_clock_root.* [$inst getName]] } {
    continue
  } elseif { [string match *_spine_root* [$inst getName]] } {
    continue
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
set mux [$block findInst u_clock_root.u_core_mux.u_mux]
lassign [centre_of [$mux getBBox]] mux_x mux_y
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [pin_names $register_pins] \
  -buffer_name core_registers -net_name core_registers]
set register_root [put_on_row $buffer $mux_x [expr { $band_y + 8 * $row_height }] PLACED]
lappend hand_placed $register_root

# The hand-placed cells are legalized once and then stay where they are.
detailed_placement
foreach inst $hand_placed {
  $inst setPlacementStatus FIRM
}
foreach inst $hand_placed {
  $inst setDoNotTouch 1
}

# Tree builder
# The tree builder starts from the clock ports but leaves the trunks, the root
# nets and the spines as they are, so it builds the register trees below the
# register root and the ring root, gated branches included and balanced.
set hand_built [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet] \
  [[$block findBTerm scan_clk] getNet] $core_net $div2_net $div4_net]
foreach inst $hand_placed {
  if { $inst ne $register_root } {
    lappend hand_built [[$inst findITerm Y] getNet]
  }
}
set_cts_config -skip_nets [lmap net [lsort -unique $hand_built] { $net getName }]
clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx12f_ASAP7_75t_R -no_inverters -max_skew 20 \
  -apply_ndr half
estimate_parasitics -placement

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pins (25 fF each), fed from
# the net that feeds the leaf buffer nearest to them, so that it is clocked at
# the level of the registers round it without loading their leaf. Only leaves
# reached from the register root through buffers count: a leaf of the ring
# tree or one behind a functional clock gate would clock the SRAM wrongly.
set leaves {}
set nets [list [[$register_root findITerm Y] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [string match BUF* $cell] } {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $cell] } {
      incr registers
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if { $registers > 0 && [string match BUF* [[$driver getMaster] getName]] } {
    lassign [centre_of [$driver getBBox]] x y
    lappend leaves [list [[$driver findITerm A] getNet] $x $y]
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set sram_buffers {}
foreach inst [lsort -unique [lmap iterm $sram_pins { $iterm getInst }]] {
  set pins {}
  foreach iterm $sram_pins {
    if { [$iterm getInst] eq $inst } {
      lappend pins $iterm
    }
  }
  lassign [centre_of [[lindex $pins 0] getBBox]] pin_x pin_y
  set best NULL
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set sram_box [$inst getBBox]
  set x [expr { $pin_x < [microns [expr { ([$sram_box xMin] + [$sram_box xMax]) / 2 }]] ? $pin_x - 1.0 : $pin_x + 1.0 }]
  put_on_row $buffer $x $pin_y PLACED
  lappend sram_buffers $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

# Balance of the top's registers against the partitions' registers
# The partitions' registers sit the spine and their own tree behind the root,
# the top's registers the register tree. The earlier side gets buffers ahead of
# it until the mean arrivals meet: ahead of the register root, or ahead of the
# core spine and both divider gates together, which keeps the divided clocks'
# lag. Each buffer takes the size that comes nearest without passing the target.
source $::env(TOP_FLOW_DIR)/clock_latency.tcl
report_spine_latencies built

set balance_cells {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set balance_tolerance 3.0

proc balance_gap { } {
  return [expr { [partition_register_latency core_clk] - [mean [top_register_arrivals core_clk]] }]
}

proc remove_buffer { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

set balance_buffers {}
for { set round 0 } { $round < 20 && abs([balance_gap]) > $balance_tolerance } { incr round } {
  set gap [balance_gap]
  if { $gap > 0 } {
    set side registers
    set loads [list [$register_root findITerm A]]
  } else {
    set side spines
    set loads [list [[lindex $spine_cells_of(core) 0] findITerm A]]
    foreach inst $spine_cells_of(core) {
      if { [string match core_spine_root* [$inst getName]] } {
        set loads [list [$inst findITerm A]]
      }
    }
    lappend loads [[$block findInst u_clock_root.u_div2_gate.u_icg] findITerm CLK]
    lappend loads [[$block findInst u_clock_root.u_div4_gate.u_icg] findITerm CLK]
  }
  lassign [centre_of [[[lindex $loads 0] getInst] getBBox]] x y
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell [lindex $balance_cells 0] -load_pins [pin_names $loads] \
    -buffer_name core_balance_$side -net_name core_balance_$side]
  set inst [put_on_row $buffer $x [expr { $y + $row_height }] PLACED]

  set best_cell ""
  set best_error [expr { abs($gap) }]
  foreach cell $balance_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set error [expr { abs([balance_gap]) }]
    if { $error < $best_error - 0.5 && ($gap > 0 ? [balance_gap] > -$balance_tolerance : [balance_gap] < $balance_tolerance) } {
      set best_cell $cell
      set best_error $error
    }
  }
  if { $best_cell eq "" } {
    remove_buffer $inst
  } else {
    replace_cell $buffer $best_cell
  }
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 1
  }
  if { $best_cell eq "" } {
    estimate_parasitics -placement
    break
  }
  estimate_parasitics -placement
  lappend balance_buffers $inst
  puts [format "Balance buffer %s (%s) ahead of the %s: gap %.1f ps" [$inst getName] $best_cell $side [balance_gap]]
}
if { [llength $balance_buffers] > 0 } {
  detailed_placement
  foreach inst $balance_buffers {
    $inst setPlacementStatus FIRM
  }
  foreach inst $balance_buffers {
    $inst setDoNotTouch 1
  }
  estimate_parasitics -placement
}
report_spine_latencies balanced
