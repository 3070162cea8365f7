name,figure,value
obs_analyzer,bench_mac_lanes,3
obs_analyzer,bench_update_cycles,46016
obs_analyzer,cell_area_um2,15352
obs_analyzer,core_area_um2,46551.9
obs_analyzer,die_area_um2,47032.2
obs_analyzer,excepted_endpoints,1596
obs_analyzer,exceptions,8
obs_analyzer,hold_slack_ns,0.002193
obs_analyzer,max_delays_ns,0.909
obs_analyzer,period_ns,0.909
obs_analyzer,power_mw,106.386
obs_analyzer,setup_slack_ns,0.014876
obs_analyzer,synth_cells,113011
obs_analyzer,timed_endpoints,56328
obs_analyzer,update_budget_ratio,0.775551
obs_analyzer,wire_length_um,626971
