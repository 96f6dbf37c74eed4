name,figure,value
bartin_frm,bench_dense_gbps,1152
bartin_frm,cell_area_um2,6909.99
bartin_frm,core_area_um2,61796.2
bartin_frm,die_area_um2,61796.2
bartin_frm,excepted_endpoints,804
bartin_frm,exceptions,24
bartin_frm,hold_slack_ns,0.001027
bartin_frm,max_delays_ns,5.8889
bartin_frm,period_ns,0.8889
bartin_frm,power_mw,201.358
bartin_frm,setup_slack_ns,0.032092
bartin_frm,synth_cells,24779
bartin_frm,timed_endpoints,60715
bartin_frm,wire_length_um,609384
frm_slice,bench_dense_gbps,1152
frm_slice,cell_area_um2,2198.47
frm_slice,core_area_um2,3802.76
frm_slice,die_area_um2,4077.4
frm_slice,excepted_endpoints,160
frm_slice,exceptions,19
frm_slice,hold_slack_ns,0.009952
frm_slice,max_delays_ns,5.8889
frm_slice,period_ns,0.8889
frm_slice,power_mw,5.6356
frm_slice,setup_slack_ns,0.17122
frm_slice,synth_cells,9221
frm_slice,timed_endpoints,23612
frm_slice,wire_length_um,61528.2
