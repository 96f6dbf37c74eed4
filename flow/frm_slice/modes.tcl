# Timing modes behind the clock tree: functional, and scan shift for hold

# Functional mode
# at_mean_arrival names a reference register only once the tree exists, so the
# constraints are read again. The mode is named before the second one comes,
# which would otherwise drop the constraints of the unnamed one.
set ::clock_tree_built 1
estimate_parasitics -placement
set_mode func
read_sdc $::env(PROJECT_ROOT)/constraints/frm_slice.func.sdc
set_propagated_clock [all_clocks]

# Scan shift mode
# scan_clk runs on all four trees, and each scan output feeds the next scan
# input over a short wire, so shift needs hold repair at both corners. The mode
# has its own scenes, so that its reference pins come from its own clock.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(PROJECT_ROOT)/constraints/frm_slice.shift.sdc
set_mode shift
set_propagated_clock [all_clocks]

# Scan capture mode
# scan_clk reaches the ring pin and the core family's pins through different
# trees of the top, so the paths between the ring tree and the core trees get
# hold repair here with that skew taken as up to SLICE_CAPTURE_PIN_SKEW either
# way at the ring pin. Sign-off times the mode as the constraints give it, with
# every pin clocked at once.
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
read_sdc -mode capture $::env(PROJECT_ROOT)/constraints/frm_slice.capture.sdc
set_mode capture
set_propagated_clock [all_clocks]
set_clock_latency -source -early -$::env(SLICE_CAPTURE_PIN_SKEW) [get_ports ring_clk]
set_clock_latency -source -late $::env(SLICE_CAPTURE_PIN_SKEW) [get_ports ring_clk]

# Later steps and the saved constraints take the functional mode.
set_mode func
