# Cell area of a layout by kind, and the utilization without fill

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]

# Kinds by master and by the names that the flow's steps give their cells
proc kind { inst } {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if { [string match FILLER* $cell] || [string match DECAP* $cell] } { return fill }
  if { [string match TAPCELL* $cell] } { return tap }
  if { [regexp {^(SDF|DFF|DHL|DLL)} $cell] } { return register }
  if { [string match ICG* $cell] } { return clock_gate }
  if { [regexp {^(clkbuf|.*_balance)} $name] } { return clock_tree }
  if { [string match hold* $name] } { return hold_buffer }
  return logic
}

set kinds { register clock_gate logic clock_tree hold_buffer tap fill }
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $inst]
  incr count($kind)
  set area($kind) [expr { $area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

set report [open $::env(REPORT) w]
puts $report [format "Core %.1f x %.1f um, %.1f um2 (%s)" [expr { [$core dx] / double($dbu) }] \
  [expr { [$core dy] / double($dbu) }] $core_area $::env(DEF)]
puts $report [format "%-12s %8s %10s %8s" kind cells "area um2" "% core"]
set used 0.0
set cells 0
foreach kind $kinds {
  puts $report [format "%-12s %8d %10.1f %8.1f" $kind $count($kind) $area($kind) [expr { 100.0 * $area($kind) / $core_area }]]
  if { $kind ne "fill" } {
    set used [expr { $used + $area($kind) }]
    incr cells $count($kind)
  }
}
puts $report [format "%-12s %8d %10.1f %8.1f" "without fill" $cells $used [expr { 100.0 * $used / $core_area }]]
close $report
