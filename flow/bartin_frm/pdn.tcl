# Power grid of the top
source $::env(TOP_FLOW_DIR)/plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps of the top's own rows
# The pitch divides the partition pitch and a VDD and VSS pair stands in the
# middle of every channel, so each channel's rails reach the mesh. Over the
# partitions these straps are cut.
set m5_width 0.12
set m5_spacing 0.6
set m5_pitch [expr { $::plan(slice_pitch) / $::env(TOP_M5_PAIRS_PER_SLICE) }]
set channel_middle [expr { $::plan(slice_x) - ($::plan(slice_pitch) - $::plan(slice_width)) / 2.0 }]
set m5_offset [expr { $channel_middle - $m5_width - $m5_spacing / 2.0 }]
set m5_offset [expr { $m5_offset - floor($m5_offset / $m5_pitch) * $m5_pitch }]

# Own rows and the M8 and M9 mesh
# The stacks from M5 up to M8 are kept to two rows of cuts, so that each
# blocks only a few M6 and M7 tracks of the compaction buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_MESH_WIDTH) -pitch $::env(TOP_M8_PITCH) \
  -offset $::env(TOP_M8_OFFSET) -spacing [expr { $::env(TOP_M8_PITCH) / 2.0 - $::env(TOP_MESH_WIDTH) }]
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_MESH_WIDTH) -pitch $::env(TOP_M9_PITCH) \
  -offset $::env(TOP_M9_OFFSET) -spacing [expr { $::env(TOP_M9_PITCH) / 2.0 - $::env(TOP_MESH_WIDTH) }]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M5 straps are their supply pins; the mesh reaches them by stacks alone.
# The top's M5 straps stop a halo short of each partition. Ended 96 nm from the
# edge, a strap took the M5 track of the data pin above it, and the router
# then came down onto that pin from M6 with a landing that reached into the
# partition.
define_pdn_grid -name partitions -macro -cells frm_slice -grid_over_pg_pins -voltage_domains CORE \
  -halo $::env(TOP_MACRO_HALO)
add_pdn_connect -grid partitions -layers {M5 M8} -max_rows 2 -cut_pitch 0.08

# SRAMs
# Their supply pins are M4 rails across the macro, so M5 straps cross them.
# Each SRAM draws about 11 mA a rail through some 15 stacks from M8, so the
# stacks get four rows of cuts where two left 1.5% of drop in them alone.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 4 -cut_pitch 0.08
