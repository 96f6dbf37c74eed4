# frm_slice floorplan: outline report, then the scan flop swap

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, synthesized cells %.1f um2 (%.1f%% of core)" \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] \
  $cell_area [expr { 100.0 * $cell_area / $core_area }]]

source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
