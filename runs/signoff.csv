name,figure,value
regen_sync,bench_lanes,12
regen_sync,bench_load_latency_cycles,2407
regen_sync,bench_pass_cycles,22576
regen_sync,bench_pass_groups,22
regen_sync,cell_area_um2,606157
regen_sync,core_area_um2,2.34306e+06
regen_sync,die_area_um2,2.41304e+06
regen_sync,excepted_endpoints,43244
regen_sync,exceptions,23
regen_sync,hold_slack_ns,0.057502
regen_sync,max_delays_ns,47.575
regen_sync,period_ns,7.575
regen_sync,power_mw,10.6944
regen_sync,search_group_cycles,1026.18
regen_sync,setup_slack_ns,0.31372
regen_sync,synth_cells,27145
regen_sync,timed_endpoints,29829
regen_sync,wire_length_um,1.84444e+06
regen_sync_eco,bench_lanes,12
regen_sync_eco,bench_load_latency_cycles,2407
regen_sync_eco,bench_pass_cycles,22576
regen_sync_eco,bench_pass_groups,22
regen_sync_eco,cell_area_um2,606372
regen_sync_eco,core_area_um2,2.34306e+06
regen_sync_eco,die_area_um2,2.41304e+06
regen_sync_eco,eco_disturbed_fraction,0.00105146
regen_sync_eco,excepted_endpoints,43244
regen_sync_eco,exceptions,23
regen_sync_eco,hold_slack_ns,0.037502
regen_sync_eco,max_delays_ns,47.575
regen_sync_eco,period_ns,7.575
regen_sync_eco,power_mw,10.6952
regen_sync_eco,search_group_cycles,1026.18
regen_sync_eco,setup_slack_ns,0.313714
regen_sync_eco,synth_cells,27145
regen_sync_eco,timed_endpoints,29829
regen_sync_eco,wire_length_um,1.84432e+06
regen_sync_m8,bench_lanes,12
regen_sync_m8,bench_load_latency_cycles,2407
regen_sync_m8,bench_pass_cycles,22576
regen_sync_m8,bench_pass_groups,22
regen_sync_m8,cell_area_um2,603246
regen_sync_m8,core_area_um2,2.22158e+06
regen_sync_m8,die_area_um2,2.28974e+06
regen_sync_m8,excepted_endpoints,42408
regen_sync_m8,exceptions,23
regen_sync_m8,hold_slack_ns,0.079471
regen_sync_m8,max_delays_ns,47.575
regen_sync_m8,period_ns,7.575
regen_sync_m8,power_mw,11.5515
regen_sync_m8,search_group_cycles,1026.18
regen_sync_m8,setup_slack_ns,0.200219
regen_sync_m8,synth_cells,27789
regen_sync_m8,timed_endpoints,29053
regen_sync_m8,wire_length_um,1.63711e+06
regen_sync_meco,bench_lanes,12
regen_sync_meco,bench_load_latency_cycles,2407
regen_sync_meco,bench_pass_cycles,22576
regen_sync_meco,bench_pass_groups,22
regen_sync_meco,cell_area_um2,606372
regen_sync_meco,core_area_um2,2.34306e+06
regen_sync_meco,die_area_um2,2.41304e+06
regen_sync_meco,excepted_endpoints,43248
regen_sync_meco,exceptions,23
regen_sync_meco,hold_slack_ns,0.037502
regen_sync_meco,max_delays_ns,47.575
regen_sync_meco,period_ns,7.575
regen_sync_meco,power_mw,10.6953
regen_sync_meco,search_group_cycles,1026.18
regen_sync_meco,setup_slack_ns,0.313667
regen_sync_meco,synth_cells,27612
regen_sync_meco,timed_endpoints,29832
regen_sync_meco,wire_length_um,1.8458e+06
