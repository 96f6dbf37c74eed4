# Floorplan and scan check of a placed level against its targets and flow settings

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(TARGETS)
source $::env(SETTINGS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result { name ok detail } {
  puts [format "%s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc layer_level { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" } {
    return 99
  }
  return [$layer getRoutingLevel]
}

# Utilization
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside [$inst getName]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
result utilization [expr { $utilization <= $targets(utilization) }] \
  [format "%.1f%% of a %.2f x %.2f um core, target %.1f%% when routed" $utilization \
    [microns [$core dx]] [microns [$core dy]] $targets(utilization)]
set sizing [expr { $targets(utilization) / $targets(growth) }]
result core_sizing [expr { $settings(CORE_UTILIZATION) <= $sizing + 0.05 }] \
  [format "core sized for %.1f%% after synthesis, at most %.1f%% (%.0f%% / %.2f)" \
    $settings(CORE_UTILIZATION) $sizing $targets(utilization) $targets(growth)]

# Keep-outs
result keep_outs [expr { [llength $outside] == 0 }] "[llength $outside] cells outside the core"

# Macros
set misoriented {}
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macros
    if { [$inst getOrient] ni $targets(macro_orientations) } {
      lappend misoriented "[$inst getName] [$inst getOrient]"
    }
  }
}
result macro_orientation [expr { [llength $misoriented] == 0 }] \
  "$macros macros, [llength $misoriented] not in [join $targets(macro_orientations) {, }] [join $misoriented {, }]"

# Routing layers
set top_level [layer_level $targets(top_layer)]
foreach setting { MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V } {
  result "layer $setting" [expr { [layer_level $settings($setting)] <= $top_level }] \
    "$settings($setting), top layer $targets(top_layer)"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      if { [[$wire getTechLayer] getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
result grid_layers [expr { $high_shapes == 0 }] "$high_shapes grid shapes above $targets(top_layer)"

# Pin edges
set misplaced {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins $name
      }
      if { $type eq "POWER" || $type eq "GROUND" } {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  set edge ""
  foreach { pattern wanted } $targets(pin_edges) {
    if { [string match $pattern $name] } {
      set edge $wanted
      break
    }
  }
  set box [$bterm getBBox]
  set found [dict create \
    south [expr { [$box yMin] == [$die yMin] }] north [expr { [$box yMax] == [$die yMax] }] \
    west [expr { [$box xMin] == [$die xMin] }] east [expr { [$box xMax] == [$die xMax] }]]
  if { $edge eq "" || ![dict get $found $edge] } {
    lappend misplaced "$name (wanted [expr { $edge eq "" ? "no edge listed" : $edge }])"
    continue
  }
  foreach pattern $targets(north_middle) {
    if { [string match $pattern $name] } {
      set share [expr { (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx] }]
      lassign $targets(middle_share) low high
      if { $share < $low || $share > $high } {
        lappend misplaced [format "%s (at %.2f of the north edge)" $name $share]
      }
    }
  }
}
result pin_edges [expr { [llength $misplaced] == 0 }] "[llength $misplaced] pins off their edge or range"
foreach name [lrange $misplaced 0 20] {
  puts "  $name"
}
result pin_layers [expr { [llength $high_pins] == 0 }] "[llength $high_pins] pins above $targets(top_layer)"
result supply_pins [expr { [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $targets(top_layer) }] \
  "supply pins on [lsort -unique $supply_pins]"

# Scan chains
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]
    if { [$inst findITerm $input] == "NULL" } {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs reached from a net through buffers and inverters (repair puts both on
# long nets), and whether the port is reached
proc scan_loads { net port } {
  set loads {}
  set reaches_port 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        set reaches_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* [$master getName]] && $pin eq "SI" } {
        lappend loads $iterm
      } elseif { [regexp {^D[HL]Lx} [$master getName]] && $pin eq "D" } {
        lappend loads $iterm
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return [list $loads $reaches_port]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set chain_index 0
set chain_problems {}
set longest 0
while { [set scan_in [$block findBTerm "scan_in\[$chain_index\]"]] != "NULL" } {
  set port "scan_out\[$chain_index\]"
  set net [$scan_in getNet]
  set length 0
  set lockups 0
  set previous_root ""
  set lockup_seen 0
  set last_flop "NULL"
  set ended 0
  while { 1 } {
    lassign [scan_loads $net $port] loads reaches_port
    if { [llength $loads] == 0 } {
      set ended $reaches_port
      break
    }
    if { [llength $loads] > 1 } {
      lappend chain_problems "chain $chain_index forks after $length flops"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^D[HL]Lx} [[$inst getMaster] getName]] } {
      incr lockups
      set lockup_seen 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if { $previous_root ne "" && $root ne $previous_root && !$lockup_seen } {
      lappend chain_problems "chain $chain_index goes from $previous_root to $root without a lockup latch at [$inst getName]"
    }
    incr length
    set previous_root $root
    set lockup_seen 0
    set last_flop $inst
    set net [[$inst findITerm QN] getNet]
    if { $length > $scan_flops } {
      lappend chain_problems "chain $chain_index loops"
      break
    }
  }
  if { !$ended } {
    lappend chain_problems "chain $chain_index does not reach $port"
  }
  if { $last_flop != "NULL" && [string match $targets(sync_first_stage) [$last_flop getName]] } {
    lappend chain_problems "chain $chain_index ends on synchronizer stage [$last_flop getName]"
  }
  puts [format "  chain %d: %d flops, %d lockup latches" $chain_index $length $lockups]
  set longest [expr { max($longest, $length) }]
  incr chained $length
  incr chain_index
}
result scan_chains [expr { $chain_index == $targets(scan_chains) && $settings(SCAN_CHAINS) == $targets(scan_chains) }] \
  "$chain_index chains in the layout, $settings(SCAN_CHAINS) in the settings, target $targets(scan_chains)"
result scan_length [expr { $longest <= $targets(scan_max_length) && $settings(SCAN_MAX_LENGTH) <= $targets(scan_max_length) }] \
  "longest chain $longest flops, setting $settings(SCAN_MAX_LENGTH), at most $targets(scan_max_length)"
result scan_coverage [expr { $chained == $scan_flops }] "$chained of $scan_flops scan flops on chains"
result scan_structure [expr { [llength $chain_problems] == 0 }] "[llength $chain_problems] faults in lockups, forks and chain ends"
foreach problem [lrange $chain_problems 0 20] {
  puts "  $problem"
}

if { $failures > 0 } {
  puts "CHECK FAILED: $failures targets missed"
  exit 1
}
puts "CHECK PASSED"
