# Constraints of one mode as the timer holds them on the final database

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(RC_SCRIPT)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The port budgets stand on the mean clock arrival of the built tree, which the
# written file keeps as a reference pin, so it no longer needs the helper procs
# that the source SDC reads.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(SDC_VIEW)
