# Top global route: track reserves, then repair in both modes as after the clock trees

# M6 and M7 carry the long buses and reach few pins, so they keep no reserve,
# and M3 to M5 keep less than the platform's quarter. M2 keeps its quarter for
# the cell pins.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.0

source $::env(TOP_FLOW_DIR)/modes.tcl
