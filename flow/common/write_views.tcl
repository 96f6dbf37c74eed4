# Timing model, parasitics and abstract of a level from its final database, one corner a session

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)

# A level that has been signed off takes the sign-off run's extraction.
if { [info exists ::env(SPEF_IN)] } {
  read_spef $::env(SPEF_IN)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# at_mean_arrival counts the port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model would count the source latency of the SDC into every arc; the level above
# times the clocks up to the pins itself.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER_NAME) -cell_name $design $::env(TIMING_VIEW)
if { [info exists ::env(SPEF_VIEW)] } {
  write_spef $::env(SPEF_VIEW)
}

if { [info exists ::env(LEF_VIEW)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
}
