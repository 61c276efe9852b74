name,figure,value
tcm_search,bench_cycles_per_block,1217
tcm_search,cell_area_um2,6111.53
tcm_search,core_area_um2,18156.6
tcm_search,die_area_um2,18438.5
tcm_search,excepted_endpoints,0
tcm_search,exceptions,2
tcm_search,hold_slack_ns,0.001997
tcm_search,period_ns,0.909
tcm_search,power_mw,55.8496
tcm_search,setup_slack_ns,0.010383
tcm_search,synth_cells,37464
tcm_search,timed_endpoints,24602
tcm_search,wire_length_um,311926
tcm_search_eco,bench_cycles_per_block,1217
tcm_search_eco,cell_area_um2,6115.62
tcm_search_eco,core_area_um2,18156.6
tcm_search_eco,die_area_um2,18438.5
tcm_search_eco,eco_changed_cells,156
tcm_search_eco,excepted_endpoints,0
tcm_search_eco,exceptions,2
tcm_search_eco,hold_slack_ns,0.00968
tcm_search_eco,period_ns,0.909
tcm_search_eco,power_mw,56.2266
tcm_search_eco,setup_slack_ns,0.000286
tcm_search_eco,synth_cells,37464
tcm_search_eco,timed_endpoints,24602
tcm_search_eco,wire_length_um,311777
tcm_top,bench_cycles_per_block,1217
tcm_top,cell_area_um2,3097.48
tcm_top,core_area_um2,107173
tcm_top,die_area_um2,107607
tcm_top,excepted_endpoints,8
tcm_top,exceptions,11
tcm_top,hold_slack_ns,0.001498
tcm_top,max_delays_ns,2.727
tcm_top,period_ns,0.909
tcm_top,power_mw,242.354
tcm_top,setup_slack_ns,0.002271
tcm_top,synth_cells,11757
tcm_top,timed_endpoints,21111
tcm_top,wire_length_um,337521
tcm_top_eco,bench_cycles_per_block,1217
tcm_top_eco,cell_area_um2,3101.17
tcm_top_eco,core_area_um2,107173
tcm_top_eco,die_area_um2,107607
tcm_top_eco,eco_changed_cells,76
tcm_top_eco,excepted_endpoints,8
tcm_top_eco,exceptions,11
tcm_top_eco,hold_slack_ns,0.005744
tcm_top_eco,max_delays_ns,2.727
tcm_top_eco,period_ns,0.909
tcm_top_eco,power_mw,244.427
tcm_top_eco,setup_slack_ns,0.018719
tcm_top_eco,synth_cells,11757
tcm_top_eco,timed_endpoints,21111
tcm_top_eco,wire_length_um,337399
