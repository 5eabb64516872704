name,figure,value
vsd,bench_fanout_entries,230
vsd,bench_frame_cycles,747
vsd,cell_area_um2,381213
vsd,core_area_um2,3.76932e+06
vsd,die_area_um2,3.85328e+06
vsd,excepted_endpoints,2426
vsd,exceptions,5
vsd,frame_core_cycles,517
vsd,hold_slack_ns,0.036366
vsd,max_delays_ns,6
vsd,period_ns,12
vsd,power_mw,113.016
vsd,setup_slack_ns,0.659432
vsd,synth_cells,32533
vsd,timed_endpoints,39188
vsd,wire_length_um,2.66188e+06
vsd_eco,bench_fanout_entries,230
vsd_eco,bench_frame_cycles,747
vsd_eco,cell_area_um2,381089
vsd_eco,core_area_um2,3.76932e+06
vsd_eco,die_area_um2,3.85328e+06
vsd_eco,excepted_endpoints,2580
vsd_eco,exceptions,6
vsd_eco,frame_core_cycles,517
vsd_eco,hold_slack_ns,0.044762
vsd_eco,max_delays_ns,6
vsd_eco,period_ns,12
vsd_eco,power_mw,112.574
vsd_eco,setup_slack_ns,0.956966
vsd_eco,synth_cells,32652
vsd_eco,timed_endpoints,31919
vsd_eco,wire_length_um,2.68965e+06
vsd_short,bench_fanout_entries,230
vsd_short,bench_frame_cycles,747
vsd_short,cell_area_um2,376858
vsd_short,core_area_um2,3.69187e+06
vsd_short,die_area_um2,3.77482e+06
vsd_short,excepted_endpoints,2436
vsd_short,exceptions,5
vsd_short,frame_core_cycles,517
vsd_short,hold_slack_ns,0.040143
vsd_short,max_delays_ns,6
vsd_short,period_ns,12
vsd_short,power_mw,111.766
vsd_short,setup_slack_ns,0.922045
vsd_short,synth_cells,32533
vsd_short,timed_endpoints,39193
vsd_short,wire_length_um,2.59947e+06
vsd_short_eco,bench_fanout_entries,230
vsd_short_eco,bench_frame_cycles,747
vsd_short_eco,cell_area_um2,380409
vsd_short_eco,core_area_um2,3.69187e+06
vsd_short_eco,die_area_um2,3.77482e+06
vsd_short_eco,excepted_endpoints,2592
vsd_short_eco,exceptions,6
vsd_short_eco,frame_core_cycles,517
vsd_short_eco,hold_slack_ns,0.040925
vsd_short_eco,max_delays_ns,6
vsd_short_eco,period_ns,12
vsd_short_eco,power_mw,113.683
vsd_short_eco,setup_slack_ns,0.881824
vsd_short_eco,synth_cells,32652
vsd_short_eco,timed_endpoints,31925
vsd_short_eco,wire_length_um,2.64592e+06
