# frm_slice floorplan and scan targets

# Final routed utilization, and the growth from synthesized cells to routed ones
set targets(utilization) 58.0
set targets(growth) 1.345

set targets(top_layer) M5

# Pin edges, and the share of the north edge that holds the outputs and clocks
set targets(pin_edges) {
  in_data*   south
  in_valid   south
  scan_mode  south
  scan_en    south
  scan_in*   south
  scan_out*  south
  out_*      north
  core_clk   north
  div2_clk   north
  div4_clk   north
  rst_n      north
  ring_clk   west
  ring_rst_n west
  ring_in*   west
  ring_out*  east
}
set targets(north_middle) { out_* core_clk div2_clk div4_clk }
set targets(middle_share) { 0.333 0.667 }

set targets(macro_orientations) { R0 MY }

# Scan
set targets(scan_chains) 10
set targets(scan_max_length) 500
set targets(sync_first_stage) *.meta*
