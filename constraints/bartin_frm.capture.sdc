# Bartin-FRM top level, scan capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
# Capture puts scan_clk on every tree as shift does, so the paths between the
# ring tree and the core trees are synchronous here and are timed with no
# exception, across the whole skew between the trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# Capture selects scan_clk at the root muxes, opens the divider's clock gates
# and holds every scan flop on its functional input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The timer does not see that a select of 1 blocks the functional clock input
# of the root muxes (AO22 cells), so that arc is cut by hand.
set_disable_timing -from A1 -to Y [get_cells -hierarchical {*u_core_mux*u_mux *u_ring_mux*u_mux}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk ring_clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n fec_* ring_rst_n ring_in* scan_mode scan_en scan_in*}]
set_load 10 [all_outputs]

# tester inputs and outputs
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in* fec_* ring_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* fec_* ring_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out* dense_* ring_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out* dense_* ring_out*}]

# asynchronous resets
# The tester holds both resets inactive through capture as through shift. They
# still meet the reset synchronizers, so each gets a bound with removal cut.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
