name,figure,value
nutmeg_fre,bench_effect_edges_max,29
nutmeg_fre,bench_effect_edges_min,28
nutmeg_fre,bench_idle_end_ns,60221.2
nutmeg_fre,bench_idle_start_ns,57398.4
nutmeg_fre,bench_lanes,6
nutmeg_fre,bench_latency_cycles,23
nutmeg_fre,bench_mticks_per_s,531.35
nutmeg_fre,bench_quarter_end_ns,95758
nutmeg_fre,bench_quarter_start_ns,90789.6
nutmeg_fre,bench_sweep_cycles,512
nutmeg_fre,bench_workload_end_ns,94036
nutmeg_fre,bench_workload_start_ns,91024.8
nutmeg_fre,cell_area_um2,7901.49
nutmeg_fre,core_area_um2,23650.9
nutmeg_fre,die_area_um2,24995.4
nutmeg_fre,excepted_endpoints,214
nutmeg_fre,exceptions,7
nutmeg_fre,hold_slack_ns,0.009979
nutmeg_fre,latency_allowance,31
nutmeg_fre,max_delays_ns,10.941
nutmeg_fre,period_ns,0.941
nutmeg_fre,power_mw,57.1479
nutmeg_fre,setup_slack_ns,0.015173
nutmeg_fre,sweep_lane_cycles,3072
nutmeg_fre,synth_cells,55092
nutmeg_fre,tick_rate_per_lane,88.5583
nutmeg_fre,timed_endpoints,24165
nutmeg_fre,wire_length_um,402571
nutmeg_fre_eco1,bench_idle_end_ns,60221.2
nutmeg_fre_eco1,bench_idle_start_ns,57398.4
nutmeg_fre_eco1,bench_lanes,6
nutmeg_fre_eco1,bench_latency_cycles,23
nutmeg_fre_eco1,bench_mticks_per_s,531.35
nutmeg_fre_eco1,bench_quarter_end_ns,95758
nutmeg_fre_eco1,bench_quarter_start_ns,90789.6
nutmeg_fre_eco1,bench_sweep_cycles,512
nutmeg_fre_eco1,bench_workload_end_ns,94036
nutmeg_fre_eco1,bench_workload_start_ns,91024.8
nutmeg_fre_eco1,cell_area_um2,7710.17
nutmeg_fre_eco1,core_area_um2,23650.9
nutmeg_fre_eco1,die_area_um2,24995.4
nutmeg_fre_eco1,excepted_endpoints,208
nutmeg_fre_eco1,exceptions,6
nutmeg_fre_eco1,hold_slack_ns,0.004638
nutmeg_fre_eco1,latency_allowance,31
nutmeg_fre_eco1,max_delays_ns,0.941
nutmeg_fre_eco1,period_ns,0.941
nutmeg_fre_eco1,power_mw,57.305
nutmeg_fre_eco1,setup_slack_ns,0.009519
nutmeg_fre_eco1,sweep_lane_cycles,3072
nutmeg_fre_eco1,synth_cells,55532
nutmeg_fre_eco1,tick_rate_per_lane,88.5583
nutmeg_fre_eco1,timed_endpoints,23446
nutmeg_fre_eco1,wire_length_um,423992
