name,figure,value
mrdb_lane,bench_read_latency_cycles,14
mrdb_lane,bench_read_words_per_kcycle,1000
mrdb_lane,bench_write_latency_cycles,12
mrdb_lane,bench_write_words_per_kcycle,1000
mrdb_lane,cell_area_um2,3470.17
mrdb_lane,core_area_um2,4130.86
mrdb_lane,die_area_um2,4284.07
mrdb_lane,excepted_endpoints,340
mrdb_lane,exceptions,22
mrdb_lane,hold_slack_ns,0.008473
mrdb_lane,max_delays_ns,12.159
mrdb_lane,period_ns,0.909
mrdb_lane,power_mw,8.33353
mrdb_lane,setup_slack_ns,0.054516
mrdb_lane,synth_cells,14729
mrdb_lane,timed_endpoints,35613
mrdb_lane,wire_length_um,103136
