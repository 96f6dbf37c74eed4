# Partition views whose hold checks read 30 percent short, as an optimistic view would
set_timing_derate -cell_check -early 0.7 [get_cells u_slice_*]
