# Pins and feed points, once the grid is drawn
source $::env(TOP_FLOW_DIR)/pins.tcl
source $::env(TOP_FLOW_DIR)/feed_points.tcl
