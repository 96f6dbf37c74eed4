# Top repair on the routed database, in both modes at both corners

# Repair after global routing is skipped, so slew, setup and hold are mended
# here on extracted wires, with the routes made again after each round.
source $::env(TOP_FLOW_DIR)/modes.tcl
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
