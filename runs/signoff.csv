name,figure,value
mkr,bench_direct_latency_cycles,7
mkr,bench_segments_per_kcycle,1000
mkr,bench_walk_segments_bound_per_kcycle,798
mkr,bench_walk_segments_per_kcycle,721
mkr,bench_walk_step_cycles,5
mkr,cell_area_um2,13786.6
mkr,core_area_um2,44104.5
mkr,die_area_um2,45314.6
mkr,excepted_endpoints,3880
mkr,exceptions,14
mkr,hold_slack_ns,0.005214
mkr,max_delays_ns,11.111
mkr,period_ns,1.111
mkr,power_mw,65.7056
mkr,setup_slack_ns,0.067128
mkr,synth_cells,54963
mkr,timed_endpoints,90554
mkr,wire_length_um,965478
