# frm_slice repair behind the clock tree, in both modes at both corners

source $::env(PROJECT_ROOT)/flow/frm_slice/modes.tcl
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures of the repaired tree
source $::env(PROJECT_ROOT)/flow/frm_slice/clock_latency.tcl
report_tree_latencies repaired {core_clk div2_clk div4_clk ring_clk}
