# Delays of a routed database for the scan shift simulation, at one corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdf -digits 2 -no_timestamp $::env(SDF)
