# Slew and capacitance repair on global-route parasitics
# Global routing takes some nets round the centre SRAM pairs or over a partition,
# at several times their placed length, where no repeater can stand. They get
# their buffers and stronger drivers here, with margin, before detailed routing.
file copy -force $::global_route_congestion_report $::env(REPORTS_DIR)/congestion_grt.rpt
source $::env(TOP_FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
check_placement
write_guides $::env(RESULTS_DIR)/route.guide
