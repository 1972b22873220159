name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,790
mkr,bench_walk_segments_per_kcycle,707
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,13873.9
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,excepted_endpoints,3882
mkr,exceptions,14
mkr,hold_slack_ns,0.00967
mkr,max_delays_ns,11.111
mkr,period_ns,1.111
mkr,power_mw,65.8744
mkr,setup_slack_ns,0.037389
mkr,synth_cells,55463
mkr,timed_endpoints,90813
mkr,wire_length_um,919045
mkr_eco,bench_direct_latency_cycles,7
mkr_eco,bench_segments_per_kcycle,1000
mkr_eco,bench_walk_segments_bound_per_kcycle,790
mkr_eco,bench_walk_segments_per_kcycle,707
mkr_eco,bench_walk_step_cycles,5
mkr_eco,cell_area_um2,13879.9
mkr_eco,cells_added_resized,172
mkr_eco,core_area_um2,44104.5
mkr_eco,die_area_um2,45314.6
mkr_eco,excepted_endpoints,3882
mkr_eco,exceptions,14
mkr_eco,hold_slack_ns,0.004342
mkr_eco,max_delays_ns,11.111
mkr_eco,period_ns,1.111
mkr_eco,power_mw,65.8774
mkr_eco,setup_slack_ns,0.037309
mkr_eco,synth_cells,82739
mkr_eco,timed_endpoints,90813
mkr_eco,wire_length_um,920500
mkr_metal,bench_direct_latency_cycles,7
mkr_metal,bench_segments_per_kcycle,1000
mkr_metal,bench_walk_segments_bound_per_kcycle,790
mkr_metal,bench_walk_segments_per_kcycle,707
mkr_metal,bench_walk_step_cycles,5
mkr_metal,cell_area_um2,13879.9
mkr_metal,cells_changed,0
mkr_metal,core_area_um2,44104.5
mkr_metal,die_area_um2,45314.6
mkr_metal,excepted_endpoints,3882
mkr_metal,exceptions,14
mkr_metal,hold_slack_ns,0.004342
mkr_metal,max_delays_ns,11.111
mkr_metal,period_ns,1.111
mkr_metal,power_mw,65.8775
mkr_metal,setup_slack_ns,0.037259
mkr_metal,synth_cells,55597
mkr_metal,timed_endpoints,90813
mkr_metal,wire_length_um,920513
