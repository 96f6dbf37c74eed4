# Deliberately bad input for check-handoff-bad, appended to a hand-off SDC: a port and an instance that the netlist lacks
set_load 10 [get_ports missing_port]
set_disable_timing [get_cells missing_cell]
