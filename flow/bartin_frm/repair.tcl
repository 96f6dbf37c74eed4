# Setup repair by sizing after legalization
# Long ripple paths in the ring node's counters and the read control's decision
# miss by up to 90 ps on some placements. Sizing and threshold voltage swaps on
# the legal placement mend them, and a second legalization puts the grown cells
# back on the rows. Buffering is left out, since the repair takes back its whole
# result when buffers at the block and macro pins make the full timing worse.
repair_timing -setup -sequence "sizeup,swap,vt_swap"
detailed_placement
check_placement
estimate_parasitics -placement
