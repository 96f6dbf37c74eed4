# Bartin-FRM top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# div2_clk and div4_clk
# The divided clocks are created on the divider's clock gate outputs, which pass
# whole core_clk pulses: every second or fourth rising edge and the falling edge after it.
create_generated_clock -name div2_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -hierarchical *u_div2_gate*/GCLK]
create_generated_clock -name div4_clk -source [get_ports core_clk] -edges {1 2 9} [get_pins -hierarchical *u_div4_gate*/GCLK]
set_clock_uncertainty -setup 40 [get_clocks div2_clk]
set_clock_uncertainty -hold 8 [get_clocks div2_clk]
set_clock_uncertainty -setup 75 [get_clocks div4_clk]
set_clock_uncertainty -hold 8 [get_clocks div4_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test pins
# Functional mode selects the functional clocks at the root muxes and holds every
# scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held by the chip outside test, and reach nothing but the
# first flop of each chain, which takes its data input here.
set_case_analysis 0 [get_ports scan_in*]
# The timer does not see that a select of 0 blocks the scan clock input of the
# root muxes (AO22 cells), so that arc is cut by hand.
set_disable_timing -from B1 -to Y [get_cells -hierarchical {*u_core_mux*u_mux *u_ring_mux*u_mux}]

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

# slice inputs and dense output
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 355 [get_ports {fec_data_* fec_valid_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {fec_data_* fec_valid_*}]
set_output_delay {*}$core_outside -max 400 [get_ports dense_*]
set_output_delay {*}$core_outside -min 0 [get_ports dense_*]

# ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# asynchronous resets
# rst_n meets only the clock root's reset synchronizer. The bound keeps the
# recovery path within one core period; removal is left to the synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n meets one synchronizer in each ring node. Half a ring period, as
# for ring_in, lets every node take the release on the same ring_clk edge.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring crossings
# Every transfer between ring_clk and the core family passes a two-flop
# synchronizer or is data held under a four-phase handshake. We bound each path
# to one core period, so that held data settles before its synchronized qualifier
# can take it, and cut hold, which has no meaning between unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk div2_clk div4_clk}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks {core_clk div2_clk div4_clk}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk div2_clk div4_clk}]
set_false_path -hold -from [get_clocks {core_clk div2_clk div4_clk}] -to [get_clocks ring_clk]

# scan outputs
# In functional mode the scan outputs only mirror the last flop of each chain
# and nothing outside reads them, so they get a bound instead of a budget.
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
