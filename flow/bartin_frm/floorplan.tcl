# Die of the top, derived from the partition abstract
source $::env(TOP_FLOW_DIR)/plan.tcl

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::plan(die_width) $::plan(die_height)]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Top die %.3f x %.3f um for %d partitions of %.3f x %.3f um" \
  $::plan(die_width) $::plan(die_height) $::plan(slice_count) $::plan(slice_width) $::plan(slice_height)]
