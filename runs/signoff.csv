name,figure,value
vsd,bench_fanout_entries,230
vsd,bench_frame_cycles,747
vsd,cell_area_um2,386743
vsd,core_area_um2,3.76064e+06
vsd,die_area_um2,3.8445e+06
vsd,excepted_endpoints,2576
vsd,exceptions,6
vsd,frame_core_cycles,517
vsd,hold_slack_ns,0.04415
vsd,max_delays_ns,6
vsd,period_ns,12
vsd,power_mw,112.644
vsd,setup_slack_ns,1.06665
vsd,synth_cells,32657
vsd,timed_endpoints,31895
vsd,wire_length_um,2.70724e+06
vsd_short,bench_fanout_entries,230
vsd_short,bench_frame_cycles,747
vsd_short,cell_area_um2,385574
vsd_short,core_area_um2,3.68328e+06
vsd_short,die_area_um2,3.76613e+06
vsd_short,excepted_endpoints,2574
vsd_short,exceptions,6
vsd_short,frame_core_cycles,517
vsd_short,hold_slack_ns,0.027165
vsd_short,max_delays_ns,6
vsd_short,period_ns,12
vsd_short,power_mw,111.851
vsd_short,setup_slack_ns,0.832115
vsd_short,synth_cells,32629
vsd_short,timed_endpoints,31894
vsd_short,wire_length_um,2.66025e+06
