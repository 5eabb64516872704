name,figure,value
vsd,bench_fanout_entries,230
vsd,bench_frame_cycles,747
vsd,cell_area_um2,413543
vsd,core_area_um2,3.76392e+06
vsd,die_area_um2,3.84762e+06
vsd,excepted_endpoints,2582
vsd,exceptions,6
vsd,frame_core_cycles,517
vsd,hold_slack_ns,0.035729
vsd,max_delays_ns,6
vsd,period_ns,12
vsd,power_mw,112.144
vsd,setup_slack_ns,-0.091141
vsd,synth_cells,32629
vsd,timed_endpoints,31898
vsd,wire_length_um,2.71823e+06
