# Top floorplan figures, from the partition and SRAM abstracts

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double($::plan(dbu)) }]
}

proc snap { value step mode } {
  set steps [expr { $value / $step }]
  switch $mode {
    ceil { set steps [expr { ceil($steps - 1e-6) }] }
    floor { set steps [expr { floor($steps + 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $steps * $step }]
}

set ::plan(dbu) $dbu

set slice_master [$db findMaster frm_slice]
if { $slice_master eq "NULL" } {
  utl::error FLW 1 "The frm_slice abstract is not loaded."
}
set sram_master [$db findMaster fakeregfile_128x64]
set ::plan(slice_master) $slice_master
set ::plan(sram_master) $sram_master
set ::plan(slice_width) [um [$slice_master getWidth]]
set ::plan(slice_height) [um [$slice_master getHeight]]
set ::plan(sram_width) [um [$sram_master getWidth]]
set ::plan(sram_height) [um [$sram_master getHeight]]

# Placement grid
# Partitions and pins go on a step that is a multiple of both the site width and
# the M5 track pitch, so a partition's pin and the top's pin below it share a track.
set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found ne "NULL" } {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitch]
set a $site_width
set b $m5_pitch
while { $b != 0 } {
  set remainder [expr { $a % $b }]
  set a $b
  set b $remainder
}
set ::plan(x_step) [um [expr { $site_width / $a * $m5_pitch }]]
set ::plan(row_height) [um $row_height]

# Partitions and SRAMs stand on a row edge whose height is a multiple of the M4
# pitch, so that their M4 pins on the west and east edges lie on M4 tracks.
set m4_pitch [[$tech findLayer M4] getPitch]
set a $row_height
set b $m4_pitch
while { $b != 0 } {
  set remainder [expr { $a % $b }]
  set a $b
  set b $remainder
}
set ::plan(y_step) [um [expr { $row_height / $a * $m4_pitch }]]
set ::plan(site_width) [um $site_width]

# Row of partitions
set ::plan(channel) $::env(TOP_CHANNEL_WIDTH)
set ::plan(slice_count) 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] eq $slice_master } {
    incr ::plan(slice_count)
  }
}
set count $::plan(slice_count)
set ::plan(slice_pitch) [snap [expr { $::plan(slice_width) + $::plan(channel) }] $::plan(x_step) ceil]
set row_width [expr { ($count - 1) * $::plan(slice_pitch) + $::plan(slice_width) }]
set ::plan(die_width) [snap [expr { $row_width + 2 * $::plan(channel) }] $::plan(x_step) ceil]
set ::plan(slice_x) [snap [expr { ($::plan(die_width) - $row_width) / 2.0 }] $::plan(x_step) round]
set ::plan(slice_y) [snap $::env(TOP_SOUTH_CHANNEL) $::plan(y_step) ceil]

# North band
set ::plan(band_y) [expr { $::plan(slice_y) + $::plan(slice_height) }]
set ::plan(die_height) [snap [expr { $::plan(band_y) + $::env(TOP_BAND_HEIGHT) }] $::plan(row_height) ceil]
set ::plan(sram_y) [snap [expr { $::plan(die_height) - $::env(TOP_SRAM_TOP_GAP) - $::plan(sram_height) }] \
  $::plan(y_step) floor]

proc slice_left { index } {
  return [expr { $::plan(slice_x) + $index * $::plan(slice_pitch) }]
}
