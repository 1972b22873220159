name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,790
mkr,bench_walk_segments_per_kcycle,707
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,14114.1
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,excepted_endpoints,3882
mkr,exceptions,14
mkr,hold_slack_ns,0.006459
mkr,max_delays_ns,11.111
mkr,period_ns,1.111
mkr,power_mw,65.7881
mkr,setup_slack_ns,0.053247
mkr,synth_cells,55463
mkr,timed_endpoints,90575
mkr,wire_length_um,974244
mkr_eco,bench_direct_latency_cycles,7
mkr_eco,bench_segments_per_kcycle,1000
mkr_eco,bench_walk_segments_bound_per_kcycle,790
mkr_eco,bench_walk_segments_per_kcycle,707
mkr_eco,bench_walk_step_cycles,5
mkr_eco,cell_area_um2,14123.2
mkr_eco,cells_added_resized,225
mkr_eco,core_area_um2,44104.5
mkr_eco,die_area_um2,45314.6
mkr_eco,excepted_endpoints,3882
mkr_eco,exceptions,14
mkr_eco,hold_slack_ns,0.002217
mkr_eco,max_delays_ns,11.111
mkr_eco,period_ns,1.111
mkr_eco,power_mw,65.7916
mkr_eco,setup_slack_ns,0.053247
mkr_eco,synth_cells,88534
mkr_eco,timed_endpoints,90575
mkr_eco,wire_length_um,976188
