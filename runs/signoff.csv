name,figure,value
vsd,bench_fanout_entries,230
vsd,bench_frame_cycles,747
vsd,cell_area_um2,415395
vsd,core_area_um2,3.76392e+06
vsd,die_area_um2,3.84762e+06
vsd,excepted_endpoints,2582
vsd,exceptions,6
vsd,frame_core_cycles,517
vsd,hold_slack_ns,0.02919
vsd,max_delays_ns,6
vsd,period_ns,12
vsd,power_mw,112.167
vsd,setup_slack_ns,-2.01744
vsd,synth_cells,32629
vsd,timed_endpoints,31898
vsd,wire_length_um,2.72821e+06
vsd_short,bench_fanout_entries,230
vsd_short,bench_frame_cycles,747
vsd_short,cell_area_um2,415878
vsd_short,core_area_um2,3.68649e+06
vsd_short,die_area_um2,3.76919e+06
vsd_short,excepted_endpoints,2574
vsd_short,exceptions,6
vsd_short,frame_core_cycles,517
vsd_short,hold_slack_ns,0.046452
vsd_short,max_delays_ns,6
vsd_short,period_ns,12
vsd_short,power_mw,111.598
vsd_short,setup_slack_ns,-2.00049
vsd_short,synth_cells,32629
vsd_short,timed_endpoints,31894
vsd_short,wire_length_um,2.76206e+06
