name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,793
mkr,bench_walk_segments_per_kcycle,708
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,14103.2
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,hold_slack_ns,0.001847
mkr,period_ns,1.111
mkr,power_mw,65.7583
mkr,setup_slack_ns,0.052102
mkr,synth_cells,56386
mkr,wire_length_um,944666
mkr_eco,bench_direct_latency_cycles,7
mkr_eco,bench_segments_per_kcycle,1000
mkr_eco,bench_walk_segments_bound_per_kcycle,793
mkr_eco,bench_walk_segments_per_kcycle,708
mkr_eco,bench_walk_step_cycles,5
mkr_eco,cell_area_um2,14110.3
mkr_eco,cells_added_resized,185
mkr_eco,core_area_um2,44104.5
mkr_eco,die_area_um2,45314.6
mkr_eco,hold_slack_ns,0.006985
mkr_eco,period_ns,1.111
mkr_eco,power_mw,65.7629
mkr_eco,setup_slack_ns,0.051643
mkr_eco,synth_cells,83647
mkr_eco,wire_length_um,945939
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
