name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,790
mkr,bench_walk_segments_per_kcycle,707
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,13485.7
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,excepted_endpoints,3882
mkr,exceptions,14
mkr,hold_slack_ns,0.010756
mkr,max_delays_ns,11.111
mkr,period_ns,1.111
mkr,power_mw,65.6117
mkr,setup_slack_ns,0.054654
mkr,synth_cells,55463
mkr,timed_endpoints,90575
mkr,wire_length_um,917933
mkr_eco,bench_direct_latency_cycles,7
mkr_eco,bench_segments_per_kcycle,1000
mkr_eco,bench_walk_segments_bound_per_kcycle,790
mkr_eco,bench_walk_segments_per_kcycle,707
mkr_eco,bench_walk_step_cycles,5
mkr_eco,cell_area_um2,13493
mkr_eco,cells_added_resized,198
mkr_eco,core_area_um2,44104.5
mkr_eco,die_area_um2,45314.6
mkr_eco,excepted_endpoints,3882
mkr_eco,exceptions,14
mkr_eco,hold_slack_ns,0.005758
mkr_eco,max_delays_ns,11.111
mkr_eco,period_ns,1.111
mkr_eco,power_mw,65.6173
mkr_eco,setup_slack_ns,0.054825
mkr_eco,synth_cells,79206
mkr_eco,timed_endpoints,90575
mkr_eco,wire_length_um,920318
