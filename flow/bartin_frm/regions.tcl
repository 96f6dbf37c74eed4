# Regions for the clock root, the read control and the group steps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# Band between the partitions and the north edge
set band_y $die_height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "frm_slice" } {
    set band_y [expr { min($band_y, [[$inst getBBox] yMax] / double($dbu)) }]
  }
}
set band_y [expr { ceil($band_y / 0.27) * 0.27 }]

# A region holds the module's cells at TOP_REGION_DENSITY, or the density given, between y_min and
# y_max, centred on centre_x and never narrower than min_width. With a y_max of
# "square" it is as tall as it is wide. The placer keeps other cells out of it.
proc make_region { name patterns centre_x y_min y_max min_width {density {}} } {
  if { $density eq {} } {
    set density $::env(TOP_REGION_DENSITY)
  }
  upvar 1 block block dbu dbu
  set area 0
  set members {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    lappend members $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  if { [llength $members] == 0 } {
    utl::warn FLW 30 "Region $name: no cell matches $patterns."
    return $y_min
  }
  if { $y_max eq "square" } {
    set width [expr { max($min_width, sqrt($area / $density)) }]
    set y_max [expr { $y_min + ceil($width / 0.27) * 0.27 }]
  } else {
    set width [expr { max($min_width, $area / $density / ($y_max - $y_min)) }]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr { round(($centre_x - $width / 2.0) * $dbu) }] [expr { round($y_min * $dbu) }] \
    [expr { round(($centre_x + $width / 2.0) * $dbu) }] [expr { round($y_max * $dbu) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.1f um2, %.2f x %.2f um at x %.2f y %.2f" \
    $name [llength $members] $area $width [expr { $y_max - $y_min }] $centre_x $y_min]
  return $y_max
}

# Clock root and read control at the centre
# The root stands where the middle channel meets the band, and the read control
# above it. The read control holds the write side's copies too, so that their long
# wires end on a register and the single-cycle read decision stays in the centre.
set middle [expr { $die_width / 2.0 }]
set root_top [make_region clock_root "u_clock_root.*" $middle $band_y square 3.0]
set region_top [expr { $die_height - $::env(TOP_REGION_TOP_GAP) }]
make_region read_control "u_skew_read.*" $middle [expr { $root_top + 0.27 }] $region_top \
  $::env(TOP_REGION_MIN_WIDTH) $::env(TOP_READ_CONTROL_DENSITY)

# Group steps between the SRAM pairs nearest the centre and their neighbours
# At the middle of each half, the group outputs crossed two SRAM columns on
# their way to the centre, where the SRAMs leave only M6 and the strips below
# and above them for horizontal wires, and global routing overflowed there.
# Between those two pairs they cross one.
proc pair_edges { slice } {
  upvar 1 block block dbu dbu
  set west 1e9
  set east -1e9
  foreach bank {0 1} {
    set box [[$block findInst u_ram_$slice.u_bank_$bank] getBBox]
    set west [expr { min($west, [$box xMin] / double($dbu)) }]
    set east [expr { max($east, [$box xMax] / double($dbu)) }]
  }
  return [list $west $east]
}
set west_gap [expr { ([lindex [pair_edges 2] 1] + [lindex [pair_edges 3] 0]) / 2.0 }]
set east_gap [expr { ([lindex [pair_edges 4] 1] + [lindex [pair_edges 5] 0]) / 2.0 }]
make_region group_west "u_group_west.*" $west_gap $band_y $die_height $::env(TOP_REGION_MIN_WIDTH)
make_region group_east "u_group_east.*" $east_gap $band_y $die_height $::env(TOP_REGION_MIN_WIDTH)


# Routing strips beside the centre pairs
# Over an SRAM only M6 runs east and west, so the nets that pass a centre pair
# use the strips below and above it, on M2, M4 and M6. Cells placed there, and
# the repeaters that the repair on global-route parasitics put there for the
# same crossing nets, took the M2 and M4 tracks that the wires need. These strips
# are blocked for placement from the first global placement on, so that every
# repeater of a crossing net stands in the band to the west or east of the pair.
# The blockages are drawn row by row between the tap cells, which stay.
proc block_free_sites { x_min x_max y_min y_max } {
  upvar 1 block block
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y_min || [$box yMax] > $y_max } {
      continue
    }
    set fixed {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { [$inst isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
           [$cell xMin] < $x_max && [$cell xMax] > $x_min } {
        lappend fixed [list [$cell xMin] [$cell xMax]]
      }
    }
    set left $x_min
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span cell_left cell_right
      if { $cell_left > $left } {
        odb::dbBlockage_create $block $left [$box yMin] $cell_left [$box yMax]
        incr count
      }
      set left [expr { max($left, $cell_right) }]
    }
    if { $x_max > $left } {
      odb::dbBlockage_create $block $left [$box yMin] $x_max [$box yMax]
      incr count
    }
  }
  return $count
}

foreach slice $::env(TOP_FREE_STRIP_PAIRS) {
  lassign [pair_edges $slice] west east
  set sram [[$block findInst u_ram_$slice.u_bank_0] getBBox]
  set x_min [expr { round(($west - $::env(TOP_FREE_STRIP_MARGIN)) * $dbu) }]
  set x_max [expr { round(($east + $::env(TOP_FREE_STRIP_MARGIN)) * $dbu) }]
  set count [block_free_sites $x_min $x_max [expr { round($band_y * $dbu) }] [$sram yMin]]
  incr count [block_free_sites $x_min $x_max [$sram yMax] [$die yMax]]
  puts [format "Strips of pair %d kept free of cells: x %.2f to %.2f, %d blockages" $slice \
    [expr { $x_min / double($dbu) }] [expr { $x_max / double($dbu) }] $count]
}
