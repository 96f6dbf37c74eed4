# Layout steps that use commands of the place-and-route tool's own
# The flow's hooks call these procs by name, so that they keep to OpenROAD's
# commands elsewhere.

# Route a net only on the given layers (such as M6-M7)
proc keep_net_on_layers { net_name layers } {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Repair setup, hold, slew and capacitance on extracted wires of a routed
# database, routing and extracting again after each round and taking back a
# round that made timing worse.
# Late nets that go round are routed again shorter at the end of a narrow miss
# (-all_gains).
proc repair_routed_database { rounds setup_margin hold_margin rcx_rules } {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -all_gains -extract_args [list -ext_model_file $rcx_rules]
}

# Mend the violations that the last detailed route left, and return their count
proc mend_routes {} {
  return [finish_route -verbose]
}
