# Timing model and abstract of a level from a saved database, one corner a session

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# The model would count the source latency of the SDC into every arc; the level above
# times the clocks up to the pins itself.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER_NAME) -cell_name $design $::env(TIMING_VIEW)

if { [info exists ::env(LEF_VIEW)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)
}
