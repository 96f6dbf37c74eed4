# ECOs on the routed database, ahead of the fill cells: slew, then late outputs
# The slew pass finds what the hold ECO left: a hold buffer placed at a net's driver
# drives the whole wire, which at SS took 12 pins past the limit in the release run.
source $::env(TOP_FLOW_DIR)/slew_eco.tcl
source $::env(TOP_FLOW_DIR)/port_eco.tcl
