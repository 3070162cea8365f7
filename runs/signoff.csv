name,figure,value
obs_analyzer,bench_mac_lanes,3
obs_analyzer,bench_update_cycles,46016
obs_analyzer,cell_area_um2,15326.7
obs_analyzer,core_area_um2,46551.9
obs_analyzer,die_area_um2,47032.2
obs_analyzer,excepted_endpoints,1596
obs_analyzer,exceptions,8
obs_analyzer,hold_slack_ns,0.004994
obs_analyzer,max_delays_ns,0.909
obs_analyzer,period_ns,0.909
obs_analyzer,power_mw,106.546
obs_analyzer,setup_slack_ns,0.022752
obs_analyzer,synth_cells,112937
obs_analyzer,timed_endpoints,56332
obs_analyzer,update_budget_ratio,0.775551
obs_analyzer,wire_length_um,637563
obs_analyzer_eco,bench_mac_lanes,3
obs_analyzer_eco,bench_update_cycles,46016
obs_analyzer_eco,cell_area_um2,15329.7
obs_analyzer_eco,core_area_um2,46551.9
obs_analyzer_eco,die_area_um2,47032.2
obs_analyzer_eco,excepted_endpoints,1596
obs_analyzer_eco,exceptions,8
obs_analyzer_eco,hold_slack_ns,0.004449
obs_analyzer_eco,max_delays_ns,0.909
obs_analyzer_eco,period_ns,0.909
obs_analyzer_eco,power_mw,106.976
obs_analyzer_eco,setup_slack_ns,0.01529
obs_analyzer_eco,synth_cells,112937
obs_analyzer_eco,timed_endpoints,56332
obs_analyzer_eco,update_budget_ratio,0.775551
obs_analyzer_eco,wire_length_um,637649
