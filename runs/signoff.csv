name,figure,value
bartin_frm,bench_dense_gbps,1152
bartin_frm,cell_area_um2,6832.8
bartin_frm,core_area_um2,52391.9
bartin_frm,die_area_um2,52391.9
bartin_frm,excepted_endpoints,820
bartin_frm,exceptions,24
bartin_frm,hold_slack_ns,0.003188
bartin_frm,max_delays_ns,5.8889
bartin_frm,period_ns,0.8889
bartin_frm,power_mw,196.36
bartin_frm,setup_slack_ns,0.029772
bartin_frm,synth_cells,24768
bartin_frm,timed_endpoints,60739
bartin_frm,wire_length_um,571965
frm_slice,bench_dense_gbps,1152
frm_slice,cell_area_um2,1708.19
frm_slice,core_area_um2,3023.64
frm_slice,die_area_um2,3274.54
frm_slice,excepted_endpoints,158
frm_slice,exceptions,19
frm_slice,hold_slack_ns,0.005647
frm_slice,max_delays_ns,5.8889
frm_slice,period_ns,0.8889
frm_slice,power_mw,5.17938
frm_slice,setup_slack_ns,0.28353
frm_slice,synth_cells,7723
frm_slice,timed_endpoints,17207
frm_slice,wire_length_um,50279.2
