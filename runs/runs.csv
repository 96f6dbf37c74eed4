run,level,date,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,instances,utilization_pct,record
place_frm_slice_1,frm_slice,2026-12-20,global placement,272.7,0,,,,9976,52,runs/place_frm_slice_1.rst
place_bartin_frm_1,bartin_frm,2026-12-20,global placement,26.1,0,,,,24762,71,runs/place_bartin_frm_1.rst
route_frm_slice_1,frm_slice,2026-12-20,GDS,,,,0,0,11578,61.7,runs/route_frm_slice_1.rst
route_frm_slice_2,frm_slice,2026-12-20,sign-off,278.6,0,8.6,0,0,11404,57.6,runs/route_frm_slice_2.rst
route_frm_slice_3,frm_slice,2026-12-20,sign-off,206.9,0,8.3,0,0,11602,58.2,runs/route_frm_slice_3.rst
signoff_frm_slice_1,frm_slice,2026-12-20,sign-off PASS,206.9,0,8.3,0,0,11602,58.2,runs/signoff_frm_slice_1.rst
route_bartin_frm_1,bartin_frm,2026-12-20,global route,,,,32,,,,runs/route_bartin_frm_1.rst
route_bartin_frm_2,bartin_frm,2026-12-20,detailed route,,,,13,1684,,,runs/route_bartin_frm_2.rst
gds_bartin_frm_1,bartin_frm,2026-12-20,GDS and partial sign-off,-243.9,-5281,-37.2,13,1684,47581,70.3,runs/gds_bartin_frm_1.rst
signoff_frm_slice_2,frm_slice,2026-12-20,sign-off PASS,206.9,0,8.3,0,0,11602,58.2,runs/signoff_frm_slice_2.rst
route_bartin_frm_3,bartin_frm,2026-12-20,detailed route,-244.6,-5697.2,-32.2,12,106,,,runs/route_bartin_frm_3.rst
route_bartin_frm_4,bartin_frm,2026-12-20,detailed route,3.4,0,-14.3,7,0,48181,70.2,runs/route_bartin_frm_4.rst
gds_bartin_frm_2,bartin_frm,2026-12-20,GDS and whole sign-off,8.9,0,-25.0,7,0,48181,70.2,runs/gds_bartin_frm_2.rst
gds_bartin_frm_3,bartin_frm,2026-12-20,GDS and whole sign-off OPEN,1.2,0,0.7,13,0,49010,70.2,runs/gds_bartin_frm_3.rst
route_bartin_frm_5 A,bartin_frm,2026-12-20,sign-off slack and electrical,26.2,0,3.2,43,0,49394,70.1,runs/route_bartin_frm_5.rst
route_bartin_frm_5 B,bartin_frm,2026-12-20,clock tree (stopped),,,,,,,,runs/route_bartin_frm_5.rst
route_bartin_frm_5 C,bartin_frm,2026-12-20,global placement (stopped),,,,,,,,runs/route_bartin_frm_5.rst
route_bartin_frm_5 D,bartin_frm,2026-12-20,global route (stopped),,,,78,,,,runs/route_bartin_frm_5.rst
route_bartin_frm_5 E,bartin_frm,2026-12-20,detailed route,,,,66,,,,runs/route_bartin_frm_5.rst
route_bartin_frm_5 F,bartin_frm,2026-12-20,detailed route (stopped),,,,66,,,,runs/route_bartin_frm_5.rst
route_bartin_frm_5 G,bartin_frm,2026-12-20,sign-off slack and electrical,10.5,0,2.3,32,0,58111,71.4,runs/route_bartin_frm_5.rst
route_bartin_frm_5 H,bartin_frm,2026-12-20,global route (stopped),,,,118,,,,runs/route_bartin_frm_5.rst
release_1,both,2026-12-20,sign-off PASS both levels,9.3,0,0.87,57,0,59426,71.5,runs/release_1.rst
release_2,both,2026-12-21,sign-off PASS both levels (clean make signoff),9.3,0,0.87,57,0,59426,71.5,runs/release_2.rst
stitch_bartin_frm_1,bartin_frm,2026-12-21,sign-off (stopped: routing failed),,,,70,18,,,runs/stitch_bartin_frm_1.rst
route_bartin_frm_6,bartin_frm,2026-12-21,global route (reading and one repair trial),,,,76,,,,runs/route_bartin_frm_6.rst
route_bartin_frm_7 E1,bartin_frm,2026-12-21,first detailed route (2 violations),,,,64,2,,,runs/route_bartin_frm_7.rst
route_bartin_frm_7 E9,bartin_frm,2026-12-21,routed repair,6.8,0,,35,2,,,runs/route_bartin_frm_7.rst
route_bartin_frm_7 E13,bartin_frm,2026-12-21,first detailed route (2 violations),,,,17,2,,,runs/route_bartin_frm_7.rst
route_bartin_frm_7 E14,bartin_frm,2026-12-21,global route (rejected),,,,733,,,,runs/route_bartin_frm_7.rst
release_3,both,2026-12-21,sign-off PASS both levels; flat timing missed at seven dense outputs (failed),32.1,0,1.03,17,0,60379,71.6,runs/release_3.rst
release_4,both,2026-12-21,sign-off PASS both levels (clean make signoff; release 1.1),32.1,0,1.03,17,0,60379,71.6,runs/release_4.rst
eco_skew_window trial 9,bartin_frm_skew_window,2026-12-21,ECO routed (595-cell patch; setup missed),-175.9,-17322.7,0.6,326,0,60917,71.7,runs/eco_skew_window_2.rst
eco_skew_window trial 10,bartin_frm_skew_window,2026-12-21,ECO detailed route (824-cell patch; not closed),,,,474,,,,runs/eco_skew_window_2.rst
eco_skew_window trial 12,bartin_frm_skew_window,2026-12-21,ECO routed (595-cell patch; mended stage; setup missed),-186.2,-18317.2,2.8,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 15,bartin_frm_skew_window,2026-12-22,ECO routed (323-cell patch; wider rerouting rounds; frozen reset paths slowed),-72.7,-1929.9,4.1,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 16,bartin_frm_skew_window,2026-12-22,ECO routed (323-cell patch; split buffers; shift hold missed),1.5,0,-27.3,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 19,bartin_frm_skew_window,2026-12-22,ECO routed (323-cell patch; second step; sign-off run 28 checks passed),13.9,0,0.3,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 21,bartin_frm_skew_window,2026-12-22,ECO routed (343-cell patch of trial 8; sign-off slack -10.2 ps setup and -0.6 ps hold),-10.2,,-0.6,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 23,bartin_frm_skew_window,2026-12-22,ECO routed (343-cell patch; critical neighbours kept; sign-off slack),-1.5,,1.73,,0,,,runs/eco_skew_window_2.rst
eco_skew_window trial 24,bartin_frm_skew_window,2026-12-22,ECO routed (343-cell patch; last setup repair; sign-off slack electrical frozen PASS),1.3,,1.73,,0,,,runs/eco_skew_window_2.rst
release_5,all three,2026-12-22,release candidate of 1.2 (d7f2d1b): frozen levels PASS; ECO sign-off failed slack only,-9.5,,-0.42,,0,,,runs/release_5.rst
size_frm_slice fifo4,frm_slice,2026-12-22,routed (four FIFO entries; core sized for 44.1%),255.1,0,8.1,,0,8418,59.4,runs/release_6.rst
size_frm_slice 43.2,frm_slice,2026-12-22,routed (two FIFO entries; core sized for 43.2%),268.2,0,5.5,,0,7724,59.1,runs/release_6.rst
size_frm_slice 42.4,frm_slice,2026-12-22,routed (two FIFO entries; core sized for 42.4%),274.8,0,10.6,,0,7724,57.1,runs/release_6.rst
size_frm_slice 43.0,frm_slice,2026-12-22,routed (two FIFO entries; core sized for 43.0%),259.3,0,10.2,,0,7724,58.9,runs/release_6.rst
size_frm_slice 42.7,frm_slice,2026-12-22,routed (two FIFO entries; core sized for 42.7%; kept),267.4,0,5.6,,0,7724,57.0,runs/release_6.rst
top_1.1.1 trial 1,bartin_frm,2026-12-22,routed (flow timing; spine rows clear of the halo),19.5,0,5.1,36,0,24852,,runs/release_6.rst
rehearsal bb9bb3a,all,2026-12-22,make signoff without --record (floorplan check and flat hold failed),29.8,0,3.2,18,0,24793,72.0,runs/release_6.rst
release_6,all,2026-12-23,release run of 1.1.1 (912b284): both levels PASS; column check could not read VIA56,29.8,0,3.2,18,0,24793,72.0,runs/release_6.rst
release_7,all,2026-12-23,release run of 1.1.1 (608904b): SIGNOFF PASS both levels; every project check passes,29.8,0,3.2,18,0,24793,72.0,runs/release_7.rst
