# Feed points of the top's supplies
# Bumps stand on a square lattice of TOP_BUMP_PITCH for each rail, VSS at the
# centres of the VDD squares. A bump feeds the M9 straps of its net under its
# pad, so every strap under a pad gives three feed points along the pad's height.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_SIZE)
set half [expr { $pitch / 2.0 }]

# Bump sites on the half-pitch lattice, centred on the die
set columns [expr { int(floor(($die_width - $pad) / $half)) + 1 }]
set rows [expr { int(floor(($die_height - $pad) / $half)) + 1 }]
set x_start [expr { ($die_width - ($columns - 1) * $half) / 2.0 }]
set y_start [expr { ($die_height - ($rows - 1) * $half) / 2.0 }]

# M9 straps of each rail
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps($net_name) [list \
        [expr { [$wire xMin] / double($dbu) }] [expr { [$wire xMax] / double($dbu) }] \
        [expr { [$wire yMin] / double($dbu) }] [expr { [$wire yMax] / double($dbu) }]]
    }
  }
}

set bumps {}
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    if { ($column % 2) != ($row % 2) } {
      continue
    }
    set net_name [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $x_start + $column * $half }]
    set y [expr { $y_start + $row * $half }]
    lappend bumps [list $net_name $x $y]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap x_min x_max y_min y_max
      set middle [expr { ($x_min + $x_max) / 2.0 }]
      if { abs($middle - $x) > $pad / 2.0 || $y < $y_min || $y > $y_max } {
        continue
      }
      # A strap can end under the pad, so the points keep to the strap.
      set low [expr { max($y - $pad / 3.0, $y_min) }]
      set high [expr { min($y + $pad / 3.0, $y_max) }]
      foreach point_y [list $low [expr { ($low + $high) / 2.0 }] $high] {
        lappend points($net_name) [format {["M9", %.3f, %.3f]} $middle $point_y]
      }
      incr found
    }
    if { $found == 0 } {
      utl::error FLW 20 [format "No %s strap on M9 under the bump at %.3f %.3f." $net_name $x $y]
    }
  }
}

# Sources for sign-off, and the bump list
file mkdir [file dirname $::env(TOP_FEED_POINTS)]
set out [open $::env(TOP_FEED_POINTS) w]
puts $out [format "# %d bumps of %.1f um in all, %d VDD and %d VSS, each rail's on a %.1f um lattice; three points on each M9 strap under a pad" \
  [llength $bumps] $pad [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] $pitch]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  puts $out "  [join $points($net_name) ",\n  "]"
  puts $out "\]"
}
close $out

set out [open [file rootname $::env(TOP_FEED_POINTS)].bumps.csv w]
puts $out "net,x_um,y_um,size_um"
foreach bump $bumps {
  lassign $bump net_name x y
  puts $out [format "%s,%.3f,%.3f,%.1f" $net_name $x $y $pad]
}
close $out
puts "Feed points: [llength $bumps] bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
