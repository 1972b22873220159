name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,793
mkr,bench_walk_segments_per_kcycle,708
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,15570.3
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,excepted_endpoints,3832
mkr,exceptions,14
mkr,hold_slack_ns,0.009001
mkr,max_delays_ns,11.111
mkr,period_ns,1.111
mkr,power_mw,65.8702
mkr,setup_slack_ns,0.015909
mkr,synth_cells,61244
mkr,timed_endpoints,103354
mkr,wire_length_um,1.00524e+06
mkr_eco,bench_direct_latency_cycles,7
mkr_eco,bench_segments_per_kcycle,1000
mkr_eco,bench_walk_segments_bound_per_kcycle,793
mkr_eco,bench_walk_segments_per_kcycle,708
mkr_eco,bench_walk_step_cycles,5
mkr_eco,cell_area_um2,15574.9
mkr_eco,cells_added_resized,126
mkr_eco,core_area_um2,44104.5
mkr_eco,die_area_um2,45314.6
mkr_eco,excepted_endpoints,3832
mkr_eco,exceptions,14
mkr_eco,hold_slack_ns,0.004065
mkr_eco,max_delays_ns,11.111
mkr_eco,period_ns,1.111
mkr_eco,power_mw,65.8765
mkr_eco,setup_slack_ns,0.014174
mkr_eco,synth_cells,90939
mkr_eco,timed_endpoints,103354
mkr_eco,wire_length_um,1.00574e+06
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
