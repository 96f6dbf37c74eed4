name,figure,value
frm_slice,bench_dense_gbps,1152
frm_slice,cell_area_um2,2195.34
frm_slice,core_area_um2,3802.76
frm_slice,die_area_um2,4077.4
frm_slice,excepted_endpoints,160
frm_slice,exceptions,19
frm_slice,hold_slack_ns,0.008265
frm_slice,max_delays_ns,5.8889
frm_slice,period_ns,0.8889
frm_slice,power_mw,5.61983
frm_slice,setup_slack_ns,0.20693
frm_slice,synth_cells,9221
frm_slice,timed_endpoints,23612
frm_slice,wire_length_um,61479.9
