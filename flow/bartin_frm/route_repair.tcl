# Top repair on the routed database, in both modes at both corners

# Repair after global routing is skipped, so slew, setup and hold are mended
# here on extracted wires, with the routes made again after each round.
source $::env(TOP_FLOW_DIR)/modes.tcl
source $::env(PROJECT_ROOT)/tools/layout_procs.tcl

# Slew first, in two passes, since a swap loads the net before it, then setup
# with a few ps in hand, then hold
source $::env(TOP_FLOW_DIR)/slew_eco.tcl
source $::env(TOP_FLOW_DIR)/slew_eco.tcl
repair_routed_database 4 5 5 $::env(RCX_RULES)
# The repair sizes some drivers down again on nets it does not see as long.
source $::env(TOP_FLOW_DIR)/slew_eco.tcl
source $::env(TOP_FLOW_DIR)/hold_eco.tcl

# Last violations
# The router's rounds end with a few dozen violations where pins crowd; they are
# mended on the routed database, and what is left goes to sign-off's checks.
set left [mend_routes]
puts "Routing violations left after mending: $left"
