name,figure,value
regen_sync,bench_lanes,12
regen_sync,bench_load_latency_cycles,2405
regen_sync,bench_pass_cycles,22573
regen_sync,bench_pass_groups,22
regen_sync,cell_area_um2,661318
regen_sync,core_area_um2,2.42647e+06
regen_sync,die_area_um2,2.49768e+06
regen_sync,excepted_endpoints,44228
regen_sync,exceptions,23
regen_sync,hold_slack_ns,0.074362
regen_sync,max_delays_ns,48.333
regen_sync,period_ns,8.333
regen_sync,power_mw,12.5172
regen_sync,search_group_cycles,1026.05
regen_sync,setup_slack_ns,0.547209
regen_sync,synth_cells,32485
regen_sync,timed_endpoints,30700
regen_sync,wire_length_um,1.938e+06
regen_sync_eco,bench_lanes,12
regen_sync_eco,bench_load_latency_cycles,2405
regen_sync_eco,bench_pass_cycles,22573
regen_sync_eco,bench_pass_groups,22
regen_sync_eco,cell_area_um2,661489
regen_sync_eco,core_area_um2,2.42647e+06
regen_sync_eco,die_area_um2,2.49768e+06
regen_sync_eco,excepted_endpoints,44228
regen_sync_eco,exceptions,23
regen_sync_eco,hold_slack_ns,0.054363
regen_sync_eco,max_delays_ns,48.333
regen_sync_eco,period_ns,8.333
regen_sync_eco,power_mw,12.5192
regen_sync_eco,search_group_cycles,1026.05
regen_sync_eco,setup_slack_ns,0.547174
regen_sync_eco,synth_cells,32485
regen_sync_eco,timed_endpoints,30700
regen_sync_eco,wire_length_um,1.93816e+06
