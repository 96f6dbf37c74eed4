# Partitions in one row, SRAM pairs in the north band
source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $::plan(dbu)) }] [expr { round($y * $::plan(dbu)) }]
  $inst setPlacementStatus FIRM
}

# Partitions
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $::plan(slice_master) } {
    continue
  }
  if { ![regexp {u_slice_(\d+)$} [$inst getName] -> index] } {
    utl::error FLW 2 "Partition [$inst getName] has no slice number."
  }
  place_fixed $inst [slice_left $index] $::plan(slice_y) R0
}

# SRAM pairs
# Bank 0 stands to the west in R0 with its pins on its west edge, bank 1 to the
# east in MY with its pins on its east edge, so each pair faces its read and
# write registers on both sides, over the middle of its partition's output pins.
# The pairs of the two middle slices move to the outer ends of their columns to
# leave the centre of the band free.
set west_middle [expr { $::plan(slice_count) / 2 - 1 }]
set east_middle [expr { $::plan(slice_count) / 2 }]
set pair_width [expr { 2 * $::plan(sram_width) }]

foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $::plan(sram_master) } {
    continue
  }
  if { ![regexp {u_ram_(\d+)[./]u_bank_(\d+)$} [$inst getName] -> index bank] } {
    utl::error FLW 3 "SRAM [$inst getName] belongs to no slice."
  }
  set left [slice_left $index]
  if { $index == $west_middle } {
    set pair_x $left
  } elseif { $index == $east_middle } {
    set pair_x [expr { $left + $::plan(slice_width) - $pair_width }]
  } else {
    set pair_x [expr { $left + ($::plan(slice_width) - $pair_width) / 2.0 }]
  }
  set pair_x [snap $pair_x $::plan(site_width) round]

  if { $bank == 0 } {
    place_fixed $inst $pair_x $::plan(sram_y) R0
  } else {
    place_fixed $inst [expr { $pair_x + $::plan(sram_width) }] $::plan(sram_y) MY
  }
}

puts [format "Partitions at x %.3f step %.3f, y %.3f; band from %.3f; SRAMs at y %.3f" \
  $::plan(slice_x) $::plan(slice_pitch) $::plan(slice_y) $::plan(band_y) $::plan(sram_y)]

# Via keep-out on the SRAM pin walls
# The SRAM's M4 supply rails end 24 nm inside its pin column. A via from M4 up
# to M5 dropped on a pin, which the router takes when the other end of the net
# lies across the SRAM, has a landing that reaches those rail ends. A V4
# obstruction over each pin column and a short way out makes every pin leave
# on M4 first.
set via_layer [[ord::get_db_tech] findLayer V4]
set keepout [expr { round($::env(TOP_SRAM_PIN_VIA_KEEPOUT) * $::plan(dbu)) }]
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $::plan(sram_master) } {
    continue
  }
  set x_min {}
  set x_max {}
  set y_min {}
  set y_max {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      lappend x_min [$box xMin]
      lappend x_max [$box xMax]
      lappend y_min [$box yMin]
      lappend y_max [$box yMax]
    }
  }
  set x_min [tcl::mathfunc::min {*}$x_min]
  set x_max [tcl::mathfunc::max {*}$x_max]
  set box [$inst getBBox]
  if { $x_min == [$box xMin] } {
    set x_min [expr { $x_min - $keepout }]
  } else {
    set x_max [expr { $x_max + $keepout }]
  }
  odb::dbObstruction_create $block $via_layer $x_min [tcl::mathfunc::min {*}$y_min] $x_max [tcl::mathfunc::max {*}$y_max]

  # Pin wall channel
  # Cells packed against the pin column took the M2 and M4 tracks that the pins
  # leave on, and global routing overflowed along the walls of the centre pairs.
  # A strip beside each pin column stays free of cells. It is soft, since the
  # rows' end caps stand in it.
  set channel [expr { round($::env(TOP_SRAM_PIN_CHANNEL) * $::plan(dbu)) }]
  if { [lindex $x_min 0] < [$box xMin] } {
    set strip_x [list [expr { [$box xMin] - $channel }] [$box xMin]]
  } else {
    set strip_x [list [$box xMax] [expr { [$box xMax] + $channel }]]
  }
  set strip [odb::dbBlockage_create $block [lindex $strip_x 0] [$box yMin] [lindex $strip_x 1] [$box yMax]]
  $strip setSoft
}
