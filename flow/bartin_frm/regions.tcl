# Regions for the clock root and the group steps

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
set band_height [expr { $die_height - $band_y }]

# A region holds the module's cells at TOP_REGION_DENSITY. It spans the band's
# height and is never narrower than TOP_REGION_MIN_WIDTH, or with a height given it
# is a square of at least that height. The placer keeps other cells out of it.
proc make_region { name pattern centre_x { height 0 } } {
  upvar 1 block block dbu dbu band_y band_y band_height band_height
  set area 0
  set members {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![string match $pattern [$inst getName]] } {
      continue
    }
    lappend members $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  if { [llength $members] == 0 } {
    utl::warn FLW 30 "Region $name: no cell matches $pattern."
    return
  }
  if { $height > 0 } {
    set width [expr { max($height, sqrt($area / $::env(TOP_REGION_DENSITY))) }]
    set y_min [expr { $band_y + ($band_height - $width) / 2.0 }]
    set y_max [expr { $y_min + $width }]
  } else {
    set width [expr { max($::env(TOP_REGION_MIN_WIDTH), $area / $::env(TOP_REGION_DENSITY) / $band_height) }]
    set y_min $band_y
    set y_max [expr { $band_y + $band_height }]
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
  puts [format "Region %s: %d cells, %.1f um2, %.2f um wide at x %.2f" $name [llength $members] $area $width $centre_x]
}

make_region clock_root "u_clock_root.*" [expr { $die_width / 2.0 }] 3.0
make_region group_west "u_group_west.*" [expr { $die_width / 4.0 }]
make_region group_east "u_group_east.*" [expr { 3.0 * $die_width / 4.0 }]
