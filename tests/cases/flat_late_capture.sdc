# Deliberately bad input for check-flat-timing-bad: a setup uncertainty longer than the core period.
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
