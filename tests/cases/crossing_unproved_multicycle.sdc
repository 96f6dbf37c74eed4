# Deliberately bad input for check-handoff-bad, whose multicycle path below has a reason but names no proof or assertion.

# The data from div2_clk are held for two core_clk cycles.
set_multicycle_path -setup 2 -from [get_clocks div2_clk] -to [get_clocks core_clk]
