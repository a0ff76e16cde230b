name,figure,value
sdm_tile,bench_latency_cycles,9
sdm_tile,bench_symbols_per_cycle,8
sdm_tile,bench_traffic_end_ns,13600.4
sdm_tile,bench_traffic_start_ns,9890.4
sdm_tile,cell_area_um2,4380.84
sdm_tile,core_area_um2,7483.62
sdm_tile,die_area_um2,7881.18
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,4
sdm_tile,hold_slack_ns,0.00736
sdm_tile,period_ns,0.9275
sdm_tile,power_mw,5.34064
sdm_tile,setup_slack_ns,0.026277
sdm_tile,synth_cells,34710
sdm_tile,timed_endpoints,6220
sdm_tile,wire_length_um,108104
