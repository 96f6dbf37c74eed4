# Deliberately bad input for check-clock-skew-bad: div2_clk leaves the divider 400 ps late.
set_clock_latency -source 400 [get_clocks div2_clk]
