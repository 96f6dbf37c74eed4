run,level,date,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,instances,utilization_pct,record
place_frm_slice_1,frm_slice,2026-12-20,global placement,272.7,0,,,,9976,52,runs/place_frm_slice_1.rst
place_bartin_frm_1,bartin_frm,2026-12-20,global placement,26.1,0,,,,24762,71,runs/place_bartin_frm_1.rst
