name,figure,value
barite_srch,bench_pass_interval_cycles,8192
barite_srch,bench_passes_start_ns,73121
barite_srch,bench_replay_latency_cycles,5
barite_srch,bench_workload_end_ns,123232
barite_srch,cell_area_um2,14154.1
barite_srch,core_area_um2,59610.6
barite_srch,die_area_um2,59880.1
barite_srch,excepted_endpoints,4035
barite_srch,exceptions,25
barite_srch,hold_slack_ns,0.009701
barite_srch,max_delays_ns,6
barite_srch,period_ns,1
barite_srch,power_mw,50.4187
barite_srch,setup_slack_ns,0.009868
barite_srch,synth_cells,88549
barite_srch,timed_endpoints,128742
barite_srch,wire_length_um,685708
barite_srch_eco1,bench_pass_interval_cycles,8192
barite_srch_eco1,bench_passes_start_ns,73121
barite_srch_eco1,bench_replay_latency_cycles,5
barite_srch_eco1,bench_workload_end_ns,123232
barite_srch_eco1,cell_area_um2,14298
barite_srch_eco1,core_area_um2,59610.6
barite_srch_eco1,die_area_um2,59880.1
barite_srch_eco1,excepted_endpoints,10171
barite_srch_eco1,exceptions,25
barite_srch_eco1,hold_slack_ns,0.003651
barite_srch_eco1,max_delays_ns,6
barite_srch_eco1,period_ns,1
barite_srch_eco1,power_mw,89.012
barite_srch_eco1,setup_slack_ns,0.010807
barite_srch_eco1,synth_cells,88040
barite_srch_eco1,timed_endpoints,126400
barite_srch_eco1,wire_length_um,654488
