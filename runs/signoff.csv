name,figure,value
barite_srch,bench_pass_interval_cycles,8192
barite_srch,bench_passes_start_ns,73111
barite_srch,bench_replay_latency_cycles,5
barite_srch,bench_workload_end_ns,123222
barite_srch,cell_area_um2,14274
barite_srch,core_area_um2,59610.6
barite_srch,die_area_um2,59880.1
barite_srch,excepted_endpoints,10107
barite_srch,exceptions,25
barite_srch,hold_slack_ns,0.005271
barite_srch,max_delays_ns,6
barite_srch,period_ns,1
barite_srch,power_mw,88.9856
barite_srch,setup_slack_ns,0.008948
barite_srch,synth_cells,87894
barite_srch,timed_endpoints,126288
barite_srch,wire_length_um,645342
