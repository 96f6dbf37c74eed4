# Deliberately bad input for check-insertion-delay-bad: core_clk reaches the block 300 ps late.
set_clock_latency -source 300 [get_clocks core_clk]
