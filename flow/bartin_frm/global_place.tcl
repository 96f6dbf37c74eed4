# Scan chains and scan enable tree after global placement
# The pins are placed with the floorplan, so the flow's first placement without
# pins is skipped and the chains are stitched by location here instead.

# Top chains
# The shared stitch numbers its chains from 0, but the top's own chains are scan
# bits SCAN_FIRST_CHAIN and up. Those ports take the stitch's numbers under a
# scratch name while it runs, and their own names back afterwards.
set block [ord::get_db_block]
set renamed {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set bit [expr { $::env(SCAN_FIRST_CHAIN) + $chain }]
  foreach base [list $::env(SCAN_IN) $::env(SCAN_OUT)] {
    set bterm [$block findBTerm "$base\[$bit\]"]
    $bterm rename "top_$base\[$chain\]"
    lappend renamed $bterm "$base\[$bit\]"
  }
}
set scan_names [list $::env(SCAN_IN) $::env(SCAN_OUT)]
set ::env(SCAN_IN) top_[lindex $scan_names 0]
set ::env(SCAN_OUT) top_[lindex $scan_names 1]
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
set ::env(SCAN_IN) [lindex $scan_names 0]
set ::env(SCAN_OUT) [lindex $scan_names 1]
foreach { bterm name } $renamed {
  $bterm rename $name
}

source $::env(PROJECT_ROOT)/flow/common/scan_enable_tree.tcl

# Clock trees within the top chains
# The shared stitch follows a flop's clock through buffers and clock gates only. At
# the top the core and ring trees leave the clock root through AO22 multiplexers,
# so it sees one tree there and mixes their flops. Each top chain is therefore
# taken apart here and stitched again tree by tree, in its own order, with one
# lockup latch on the launching clock wherever it passes to the next tree.
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin { A CLK } {
      if { [$inst findITerm $pin] ne "NULL" } {
        set input [$inst findITerm $pin]
        break
      }
    }
    if { $input eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_input_on { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  return NULL
}

set db [ord::get_db]
set latches 0
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set bit [expr { $::env(SCAN_FIRST_CHAIN) + $chain }]
  set first_net [[$block findBTerm "$::env(SCAN_IN)\[$bit\]"] getNet]

  # Flops in chain order, grouped by tree in the order the trees first appear
  set net $first_net
  set trees {}
  while { [set scan_input [scan_input_on $net]] ne "NULL" } {
    set flop [$scan_input getInst]
    dict lappend trees [clock_source [[$flop findITerm CLK] getNet]] $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [dict size $trees] < 2 } {
    continue
  }

  # No tree may end on the first stage of a synchronizer: the last tree ends the
  # chain, and every other one feeds the lockup latch to the next tree, which
  # would then take that stage's output. A tree that ends on a first stage
  # trades it with its last flop that is no first stage.
  dict for { source flops } $trees {
    if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $flops end] getName]] } {
      continue
    }
    set traded 0
    for { set index [expr { [llength $flops] - 2 }] } { $index >= 0 } { incr index -1 } {
      set flop [lindex $flops $index]
      if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$flop getName]] } {
        set flops [linsert [lreplace $flops $index $index] end $flop]
        dict set trees $source $flops
        set traded 1
        break
      }
    }
    if { !$traded } {
      utl::error FLW 41 "Scan chain $bit: the tree of $source holds only first stages of synchronizers."
    }
  }

  # Stitch again
  set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$bit\]"]
  $scan_out disconnect
  set net $first_net
  set previous NULL
  dict for { source flops } $trees {
    if { $previous ne "NULL" } {
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] \
        "scan_lockup_top_${bit}_$latches"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_top_net_${bit}_$latches"]
      [$latch findITerm Q] connect $net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr latches
    }
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
      set previous $flop
    }
  }
  $scan_out connect $net
}
puts "Scan stitch: top chains grouped by clock tree, $latches lockup latches"
set report [open $::env(SCAN_REPORT) a]
puts $report "Top chains regrouped by clock tree below the root multiplexers: $latches lockup latches"
close $report
global_connect

# Port buffers of the test inputs
# The flow buffers no input under case analysis, and the chains are stitched after
# its port buffers, so every scan input and the scan mode get one here, at the port.
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match "$::env(SCAN_IN)\\\[*" $name] && $name ne "scan_mode" } {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_port_buffer_$port_buffers"]
  set buffered_net [odb::dbNet_create $block "scan_port_net_$port_buffers"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Port buffers on the test inputs: $port_buffers"

# Scan mode repeaters
# The scan mode net runs the width of the die to every partition and to the clock
# root's multiplexers, which are fixed, and the repair leaves it to the port
# buffer alone. A chain of repeaters outwards from the centre gives each partition
# pin a buffer of its own.
set mode_net [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
set mode_net [[$mode_net findITerm Y] getNet]
set centre [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set west {}
set east {}
foreach iterm [$mode_net getITerms] {
  if { [[$iterm getInst] getMaster] ne [$db findMaster frm_slice] } {
    continue
  }
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $x < $centre } {
    lappend west [list $iterm $x [$box yMin]]
  } else {
    lappend east [list $iterm $x [$box yMin]]
  }
}
set repeaters 0
foreach side [list [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]] {
  set driver_net $mode_net
  foreach load $side {
    lassign $load iterm x y
    set repeater [odb::dbInst_create $block $buffer_master "scan_mode_repeater_$repeaters"]
    set repeater_net [odb::dbNet_create $block "scan_mode_net_$repeaters"]
    $iterm disconnect
    $iterm connect $repeater_net
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $repeater_net
    set core [$block getCoreArea]
    $repeater setLocation $x [expr { max([$core yMin], $y - [$buffer_master getHeight]) }]
    $repeater setPlacementStatus PLACED
    set driver_net $repeater_net
    incr repeaters
  }
}
puts "Scan mode repeaters: $repeaters"
