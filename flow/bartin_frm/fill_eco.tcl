# ECOs on the routed database, ahead of the fill cells: scan lockups, then late outputs
source $::env(TOP_FLOW_DIR)/scan_eco.tcl
source $::env(TOP_FLOW_DIR)/port_eco.tcl
