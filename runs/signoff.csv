name,figure,value
regen_sync,bench_lanes,12
regen_sync,bench_load_latency_cycles,2405
regen_sync,bench_pass_cycles,22573
regen_sync,bench_pass_groups,22
regen_sync,cell_area_um2,655349
regen_sync,core_area_um2,2.42584e+06
regen_sync,die_area_um2,2.49704e+06
regen_sync,excepted_endpoints,44088
regen_sync,exceptions,23
regen_sync,hold_slack_ns,0.064246
regen_sync,max_delays_ns,48.333
regen_sync,period_ns,8.333
regen_sync,power_mw,21.5594
regen_sync,search_group_cycles,1026.05
regen_sync,setup_slack_ns,0.871721
regen_sync,synth_cells,31967
regen_sync,timed_endpoints,30645
regen_sync,wire_length_um,1.86749e+06
regen_sync_eco,bench_lanes,12
regen_sync_eco,bench_load_latency_cycles,2405
regen_sync_eco,bench_pass_cycles,22573
regen_sync_eco,bench_pass_groups,22
regen_sync_eco,cell_area_um2,655813
regen_sync_eco,core_area_um2,2.42584e+06
regen_sync_eco,die_area_um2,2.49704e+06
regen_sync_eco,excepted_endpoints,44088
regen_sync_eco,exceptions,23
regen_sync_eco,hold_slack_ns,0.044309
regen_sync_eco,max_delays_ns,48.333
regen_sync_eco,period_ns,8.333
regen_sync_eco,power_mw,21.5603
regen_sync_eco,search_group_cycles,1026.05
regen_sync_eco,setup_slack_ns,0.871822
regen_sync_eco,synth_cells,31967
regen_sync_eco,timed_endpoints,30645
regen_sync_eco,wire_length_um,1.86784e+06
