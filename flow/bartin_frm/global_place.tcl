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
