name,figure,value
gondola_sdm,bench_latency_cycles,9
gondola_sdm,bench_symbols_per_cycle,8
gondola_sdm,bench_traffic_end_ns,15530.5
gondola_sdm,bench_traffic_start_ns,11820.5
gondola_sdm,cell_area_um2,3258.09
gondola_sdm,core_area_um2,120868
gondola_sdm,die_area_um2,122895
gondola_sdm,excepted_endpoints,2232
gondola_sdm,exceptions,44
gondola_sdm,hold_slack_ns,0.006549
gondola_sdm,latency_spread_cycles,0
gondola_sdm,max_delays_ns,3.4275
gondola_sdm,period_ns,0.9275
gondola_sdm,power_mw,89.5301
gondola_sdm,setup_slack_ns,0.005851
gondola_sdm,synth_cells,15052
gondola_sdm,timed_endpoints,25933
gondola_sdm,wire_length_um,369050
sdm_tile,bench_latency_cycles,9
sdm_tile,bench_symbols_per_cycle,8
sdm_tile,bench_traffic_end_ns,15530.5
sdm_tile,bench_traffic_start_ns,11820.5
sdm_tile,cell_area_um2,3346.01
sdm_tile,core_area_um2,6074.39
sdm_tile,die_area_um2,6416.15
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,4
sdm_tile,hold_slack_ns,0.008264
sdm_tile,period_ns,0.9275
sdm_tile,power_mw,4.42037
sdm_tile,setup_slack_ns,0.01615
sdm_tile,synth_cells,25467
sdm_tile,timed_endpoints,6652
sdm_tile,wire_length_um,86275.2
