# frm_slice partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# div2_clk and div4_clk
# The divided clocks come from clock gates on the core root, so they reach the
# pins one gate after core_clk, along spines matched to the core spine. Their
# lag behind core_clk at each corner:
#   gate CLK to GCLK (ICGx2, 20 to 40 ps input slew, 3 to 6 fF, 5% OCV)
#     slow 30 to 49 ps, typical 21 to 34 ps, fast 16 to 24 ps
#   spine mismatch: 15 ps slow, 10 ps typical, 8 ps fast, either way
# so 15 to 64 ps slow, 11 to 44 ps typical and 8 to 32 ps fast. We give the
# divided clocks the middle of that range as source latency, and the half range
# as extra uncertainty on the paths between clocks alone. A min and max latency
# would also set launch and capture apart on paths within one divided clock.
# The flow times several corners in one session and takes the whole range.
create_clock -name div2_clk -period 1777.8 -waveform {0 444.45} [get_ports div2_clk]
create_clock -name div4_clk -period 3555.6 -waveform {0 444.45} [get_ports div4_clk]
set divided_lag {36 28}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set divided_lag [dict get {slow {40 25} typical {28 17} fast {20 12}} $::env(SIGNOFF_ROLE)]
}
lassign $divided_lag lag_middle lag_spread
set_clock_latency -source $lag_middle [get_clocks {div2_clk div4_clk}]
set_clock_uncertainty -setup 40 [get_clocks div2_clk]
set_clock_uncertainty -hold 8 [get_clocks div2_clk]
set_clock_uncertainty -setup 75 [get_clocks div4_clk]
set_clock_uncertainty -hold 8 [get_clocks div4_clk]

# crossings among the core family
# Each pair takes the capture clock's own setup uncertainty and the hold
# uncertainty, both widened by the spread of the divided clocks' lag.
foreach {launch capture setup} {
  core_clk div2_clk 40  div2_clk core_clk 25
  core_clk div4_clk 75  div4_clk core_clk 25
  div2_clk div4_clk 75  div4_clk div2_clk 40
} {
  set_clock_uncertainty -setup [expr {$setup + $lag_spread}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $lag_spread}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test pins
# Functional mode holds every scan flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held by the chip outside test, and reach nothing but the
# first flop of each chain, which takes its data input here.
set_case_analysis 0 [get_ports scan_in*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk div2_clk div4_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {rst_n ring_rst_n in_* ring_in* scan_mode scan_en scan_in*}]
set_load 10 [all_outputs]

# slice input
# in_data and in_valid come from fec_data and fec_valid, 355 ps after the clock,
# through the top's port buffer and about 10 um of wire below the partition,
# which we budget at 45 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# retimed reset
# rst_n comes from the last register of the top's reset pipe, placed beside the
# partition, and its wire to the north pins.
set_input_delay {*}$core_outside -max 300 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# slice output
# The outputs go to the top's write registers beside the SRAM pair, about 20 um
# above the pins. 400 ps covers the top's buffers, wire, setup and the write
# logic behind out_valid and out_sof, and leaves the output register 460 ps.
set_output_delay {*}$core_outside -max 400 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# ring ports
# ring_in and ring_out join the neighbouring node across a channel, and each
# side takes half of the ring period.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# asynchronous reset
# ring_rst_n meets only the ring node's reset synchronizer. Half a ring period,
# as at the top, lets every node take the release on the same ring_clk edge.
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
