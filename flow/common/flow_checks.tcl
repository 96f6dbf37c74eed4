# Constraint, macro and supply checks of a placed database

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set lines {}

proc result { name ok detail } {
  lappend ::lines [format "%s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    lappend ::failures $name
  }
}

# Constraints that match nothing
# Each object query of the SDC is watched while the file is read; an empty answer
# without -quiet is a constraint that names nothing in the placed netlist.
set unmatched {}
set queries { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins }
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query { args } [format {
    set objects [::checked_%1$s {*}$args]
    if { [llength $objects] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "%1$s $args"
    }
    return $objects
  } $query]
}
read_sdc $::env(SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
result constraints [expr { [llength $unmatched] == 0 }] "[llength $unmatched] queries match nothing"
foreach query $unmatched {
  lappend lines "  $query"
}

# Unconstrained endpoints and unclocked registers
with_output_to_variable setup_report { check_setup -verbose }
set unconstrained 0
set unclocked 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_report -> unconstrained
regexp {There are ([0-9]+) unclocked register} $setup_report -> unclocked
result endpoints [expr { $unconstrained == 0 }] "$unconstrained unconstrained endpoints"
result clocks [expr { $unclocked == 0 }] "$unclocked unclocked register or latch pins"
if { $unconstrained + $unclocked > 0 } {
  foreach line [lrange [split $setup_report "\n"] 0 40] {
    lappend lines "  $line"
  }
}

# Macros: placed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr { int(round([[ord::get_db_tech] getManufacturingGrid])) }]
if { $grid < 1 } {
  set grid 1
}
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
       || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend bad_macros [$inst getName]
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if { $first != $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros [expr { [llength $bad_macros] == 0 }] "[llength $macros] macros, [llength $bad_macros] misplaced"
foreach name $bad_macros {
  lappend lines "  $name"
}

# Supplies: every power and ground pin on a supply net of its kind, fed by block pins
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr { [llength $open_pins] == 0 }] "[llength $open_pins] supply pins unconnected"
foreach name [lrange $open_pins 0 20] {
  lappend lines "  $name"
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "POWER" && $type ne "GROUND" } {
    continue
  }
  set pins [llength [$net getBTerms]]
  set grid_ok [expr { ![catch { check_power_grid -net [$net getName] } grid_message] }]
  result "supply_net [$net getName]" [expr { $pins > 0 && $grid_ok }] \
    "$pins ports, grid [expr { $grid_ok ? "in one piece" : "broken: $grid_message" }]"
}

set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if { [llength $failures] > 0 } {
  puts "Flow checks failed: $failures"
  exit 1
}
