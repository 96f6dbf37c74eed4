# Deliberately bad input for check-crossing-table-bad, whose multicycle path below has no reason.

set_multicycle_path -setup 2 -from [get_clocks div2_clk] -to [get_clocks core_clk]
