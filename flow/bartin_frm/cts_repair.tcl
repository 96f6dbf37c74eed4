# Top repair behind the clock trees, in both modes at both corners

source $::env(TOP_FLOW_DIR)/modes.tcl
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Latencies after repair
source $::env(TOP_FLOW_DIR)/clock_latency.tcl
report_spine_latencies repaired
