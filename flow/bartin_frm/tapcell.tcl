# Keep-outs, rows and taps
source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

# Placement blockages over the partitions
# Rows are cut there anyway; the blockages keep later steps that add rows or
# cells from putting top logic over a partition.
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $::plan(slice_master) } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst
}

# Rows and taps
# The margin around macros is small, so the channels between partitions keep
# rows for repeaters and port buffers.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TOP_MACRO_HALO) \
  -halo_width_y $::env(TOP_MACRO_HALO)
