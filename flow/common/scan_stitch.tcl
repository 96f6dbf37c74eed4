# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock root: the port that a clock pin's net comes from, through buffers and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
    set input_term [$inst findITerm $input]
    if { $input_term == "NULL" } {
      return ""
    }
    set net [$input_term getNet]
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc output_net { inst pin name } {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $x $y $root]
  }
}
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
set chain_length [expr { ($flop_count + $chain_count - 1) / $chain_count }]
if { $chain_length > $::env(SCAN_MAX_LENGTH) } {
  utl::warn FLW 20 "$flop_count scan flops need chains of $chain_length, over $::env(SCAN_MAX_LENGTH)"
}

# Columns of equal count, west to east, so that chain k lies above its scan pins on the
# south edge
set flops [lsort -integer -index 1 $flops]
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "clock trees"]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set members [lrange $flops $first $last]

  # By clock tree, then up and down the column in turn, so that a chain changes clock
  # tree as seldom as possible
  set roots [lsort -unique [lmap flop $members { lindex $flop 3 }]]
  set order {}
  set upward 1
  foreach root $roots {
    set group [lsearch -all -inline -index 3 $members $root]
    set group [lsort -integer -index 2 [expr { $upward ? "-increasing" : "-decreasing" }] $group]
    lappend order {*}$group
    set upward [expr { !$upward }]
  }

  # A chain must not end on the first stage of a synchronizer, whose output would
  # otherwise reach scan_out with nothing to retime it.
  set last_name [[lindex $order end 0] getName]
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) $last_name] } {
    set last_root [lindex $order end 3]
    for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
      set flop [lindex $order $index]
      if { [lindex $flop 3] eq $last_root && ![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $flop 0] getName]] } {
        set order [linsert [lreplace $order $index $index] end $flop]
        break
      }
    }
  }

  # Stitch from scan_in[k] to scan_out[k]
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set previous_net [$scan_in getNet]
  set previous_root ""
  set previous_inst "NULL"
  set lockups 0
  set trees {}
  set position 0
  foreach flop $order {
    lassign $flop inst x y root
    if { $previous_root ne "" && $root ne $previous_root } {
      # Lockup latch, open while the launching clock is low
      set latch_cell $::env(SCAN_LOCKUP_CELL)
      if { [string match SDFL* [[$previous_inst getMaster] getName]] } {
        set latch_cell [string map {DLL DHL} $latch_cell]
      }
      set latch [odb::dbInst_create $block [$db findMaster $latch_cell] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
      [$latch findITerm Q] connect $previous_net
      lassign [center $previous_inst] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    if { $root ne $previous_root } {
      lappend trees $root
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN "scan_net_${chain}_$position"]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # The last flop drives scan_out[k] in place of the RTL's constant.
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  if { $tied_net != "NULL" } {
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tied_net
    }
  }
  $scan_out connect $previous_net

  puts $report [format "%-6d %7d %8d  %s" $chain [llength $order] $lockups [join $trees " "]]
}
close $report

puts "Scan stitch: $flop_count flops in $chain_count chains of up to $chain_length"
global_connect
