# Top pins by interface
source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Track grids of the pin layers
foreach {layer_name axis} {M5 x M7 x M4 y} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if { $axis eq "x" } {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set track($layer_name,origin) [um [lindex $lines 0]]
  set track($layer_name,pitch) [um [expr { [lindex $lines 1] - [lindex $lines 0] }]]
  set track($layer_name,count) [llength $lines]
}

# Every pin takes a track, and its neighbours on both sides stay free.
proc take_track { edge layer position } {
  upvar 1 track track used used
  set index [expr { round(($position - $track($layer,origin)) / $track($layer,pitch)) }]
  for { set step 0 } { $step < $track($layer,count) } { incr step } {
    foreach candidate [list [expr { $index + $step }] [expr { $index - $step }]] {
      if { $candidate < 1 || $candidate >= $track($layer,count) - 1 } {
        continue
      }
      if { [info exists used($edge,$layer,[expr { $candidate - 1 }])] ||
           [info exists used($edge,$layer,$candidate)] ||
           [info exists used($edge,$layer,[expr { $candidate + 1 }])] } {
        continue
      }
      set used($edge,$layer,$candidate) 1
      return [expr { $track($layer,origin) + $candidate * $track($layer,pitch) }]
    }
  }
  utl::error FLW 10 "No free $layer track left on the $edge edge."
}

proc put_pin { bterm edge position { layer M5 } } {
  upvar 1 track track used used die_width die_width die_height die_height
  if { $edge eq "south" || $edge eq "north" } {
    set x [take_track $edge $layer $position]
    set y [expr { $edge eq "south" ? 0.0 : $die_height }]
  } else {
    set y [take_track $edge M4 $position]
    set x [expr { $edge eq "west" ? 0.0 : $die_width }]
    set layer M4
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Tracks under the grid's M5 straps at the north and south edges stay free, on
# M5 and on M7, where the straps' stacks up to M8 stand.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M5" } {
        continue
      }
      set edges {}
      if { [um [$wire yMin]] < 1.0 } {
        lappend edges south
      }
      if { [um [$wire yMax]] > $die_height - 1.0 } {
        lappend edges north
      }
      foreach layer {M5 M7} {
        set first [expr { int(floor(([um [$wire xMin]] - $track($layer,origin)) / $track($layer,pitch))) }]
        set last [expr { int(ceil(([um [$wire xMax]] - $track($layer,origin)) / $track($layer,pitch))) }]
        foreach edge $edges {
          for { set index $first } { $index <= $last } { incr index } {
            set used($edge,$layer,$index) 1
          }
        }
      }
    }
  }
}

set placed {}

# Ports wired to one partition pin
# fec_data_N, fec_valid_N and the partitions' own scan bits stand directly
# below the partition pin that they feed or read.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] eq $::plan(slice_master) } {
      lappend partition_pins $iterm
    }
  }
  if { [llength $partition_pins] != 1 } {
    continue
  }
  set iterm [lindex $partition_pins 0]
  set box [$iterm getBBox]
  set inst_box [[$iterm getInst] getBBox]
  if { [$box yMin] > [$inst_box yMin] } {
    continue
  }
  put_pin $bterm south [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  dict set placed [$bterm getName] 1
}

# Dense output
# The free band between the two centre SRAM pairs, lane 0 at the west, on M5 and
# M7 in turn; each lane's data bits come first, then its valid, overhead and
# first marks. Over an SRAM the strip above it holds too few registers for the
# pins there, and the lanes beyond the centre pairs would cross them.
set west_pair [expr { $::plan(slice_count) / 2 - 1 }]
set east_pair [expr { $::plan(slice_count) / 2 }]
set west_end [expr { [um [[[$block findInst u_ram_$west_pair.u_bank_1] getBBox] xMax]] + 1.0 }]
set east_end [expr { [um [[[$block findInst u_ram_$east_pair.u_bank_0] getBBox] xMin]] - 1.0 }]
set lanes [llength [get_ports dense_valid*]]
set dense {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  for { set bit 0 } { $bit < 128 } { incr bit } {
    lappend dense "dense_data\[[expr { 128 * $lane + $bit }]\]"
  }
  foreach name {dense_valid dense_oh dense_first} {
    lappend dense "$name\[$lane\]"
  }
}
set spacing [expr { ($east_end - $west_end) / [llength $dense] }]
set position [expr { $west_end + $spacing / 2.0 }]
set layer M5
foreach name $dense {
  put_pin [$block findBTerm $name] north $position $layer
  dict set placed $name 1
  set position [expr { $position + $spacing }]
  set layer [expr { $layer eq "M5" ? "M7" : "M5" }]
}

# Clock, reset and test entry at the middle of the south edge
# The top's own scan chains follow outwards, alternately west and east.
set middle [expr { $die_width / 2.0 }]
foreach name {core_clk rst_n scan_clk scan_mode scan_en} {
  put_pin [$block findBTerm $name] south $middle
  dict set placed $name 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![dict exists $placed $name] && [string match "scan_*" $name] } {
    put_pin $bterm south $middle
    dict set placed $name 1
  }
}

# Register ring on the west edge, across the band
set ring {ring_clk ring_rst_n}
set ring_data {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match "ring_in*" $name] || [string match "ring_out*" $name] } {
    lappend ring_data $name
  }
}
set ring [concat $ring [lsort -dictionary $ring_data]]
set spacing [expr { ($die_height - $::plan(band_y)) / ([llength $ring] + 1) }]
set position [expr { $::plan(band_y) + $spacing }]
foreach name $ring {
  put_pin [$block findBTerm $name] west $position
  dict set placed $name 1
  set position [expr { $position + $spacing }]
}

foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]] } {
    utl::error FLW 11 "Port [$bterm getName] has no rule for its place."
  }
}
puts "Placed [dict size $placed] pins by interface"
