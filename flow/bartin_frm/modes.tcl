# Timing modes behind the clock trees: functional, and scan shift for hold

# Functional mode
# at_mean_arrival names a reference register only once the trees exist, so the
# constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
set_mode func
read_sdc $::env(PROJECT_ROOT)/constraints/bartin_frm.func.sdc
set_propagated_clock [all_clocks]

# Scan shift mode
# scan_clk runs on every tree through the root muxes. The timer passes no edge
# through a clock gate whose test enable is held at 1, so the flow leaves
# scan_mode and scan_en free here: every register is then clocked, and every
# shift path from a scan output to the next scan input gets hold repair.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(PROJECT_ROOT)/constraints/bartin_frm.shift.sdc
set_mode shift
unset_case_analysis [get_ports {scan_mode scan_en}]
set_propagated_clock [all_clocks]

# Later steps and the saved constraints take the functional mode.
set_mode func
