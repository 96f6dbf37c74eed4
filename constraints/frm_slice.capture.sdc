# frm_slice partition, scan capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
# As in shift, the top's root muxes put scan_clk on all four clock pins. The
# paths between the ring tree and the core trees are therefore synchronous in
# capture, and they are timed here like every other path, with no exception.
# Every pin takes the clock at the same time. The hold slack of the paths
# between ring_clk and the core family is then what the top's skew between
# those pins may use. The divided clocks' lag behind core_clk is left out,
# because sign-off takes a source latency only on a whole clock. Their paths to
# and from core_clk meet the same edges in functional mode, which times them
# with that lag.
create_clock -name scan_clk -period 10000 [get_ports {core_clk div2_clk div4_clk ring_clk}]
set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test pins
# Capture holds every scan flop on its functional input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk div2_clk div4_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n ring_rst_n in_* ring_in* scan_mode scan_en scan_in*}]
set_load 10 [all_outputs]

# tester inputs and outputs
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in* in_* rst_n ring_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* in_* rst_n ring_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out* out_* ring_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out* out_* ring_out*}]

# asynchronous reset
# The tester holds ring_rst_n inactive through capture as through shift. It
# still meets the ring node's reset synchronizer, so it gets a bound with
# removal cut.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
