# Scan enable buffer tree after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 24
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A port buffer of the flow stays and the tree hangs below it. The flow buffers no
# input under case analysis, so then the tree ends in a single buffer of its own.
set net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set root_loads 1
set loads [input_loads $net]
if { [llength $loads] == 1 } {
  set port_buffer [[lindex $loads 0] getInst]
  if { [string match BUF* [[$port_buffer getMaster] getName]] } {
    set net [[output_term $port_buffer] getNet]
    set root_loads $fanout_limit
  }
}

# Buffers and inverter pairs that timing-driven placement put in come out, so that the
# tree is built by location alone.
set leaves {}
set old_buffers {}
set pending [lmap iterm [input_loads $net] { list $iterm 0 }]
while { [llength $pending] > 0 } {
  set pending [lassign $pending load]
  lassign $load iterm inverted
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|INV)} $master] } {
    lappend old_buffers $inst
    set inverted [expr { [string match INV* $master] ? !$inverted : $inverted }]
    foreach next [input_loads [[output_term $inst] getNet]] {
      lappend pending [list $next $inverted]
    }
  } elseif { $inverted } {
    utl::error FLW 30 "[$inst getName] reads the scan enable inverted"
  } else {
    lappend leaves $iterm
  }
}
foreach leaf $leaves {
  $leaf disconnect
  $leaf connect $net
}
foreach buffer $old_buffers {
  set buffer_net [[output_term $buffer] getNet]
  odb::dbInst_destroy $buffer
  if { [llength [$buffer_net getITerms]] == 0 && [llength [$buffer_net getBTerms]] == 0 } {
    odb::dbNet_destroy $buffer_net
  }
}
puts "Scan enable tree: [llength $old_buffers] placement buffers removed"

proc term_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Neighbourhoods of at most 24 loads, each behind a buffer at their centre, level by level
set level 0
set loads [input_loads $net]
set total [llength $loads]
while { [llength $loads] > $root_loads } {
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set columns [expr { int(ceil(sqrt($groups))) }]
  set placed [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[term_center $iterm] }]]
  set next_loads {}
  set index 0
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * [llength $placed] / $columns }]
    set last [expr { ($column + 1) * [llength $placed] / $columns - 1 }]
    set column_loads [lsort -integer -index 2 [lrange $placed $first $last]]
    for { set start 0 } { $start < [llength $column_loads] } { incr start $fanout_limit } {
      set group [lrange $column_loads $start [expr { $start + $fanout_limit - 1 }]]
      set name "scan_enable_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set group_net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $group_net
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend next_loads [$buffer findITerm A]
      incr index
    }
  }
  puts "Scan enable tree: level $level has $index buffers"
  set loads $next_loads
  incr level
}
puts "Scan enable tree: $total loads under $level levels"

global_connect
