name,figure,value
mrdb,bench_read_latency_cycles,14
mrdb,bench_read_words_per_kcycle,1000
mrdb,bench_write_latency_cycles,12
mrdb,bench_write_words_per_kcycle,1000
mrdb,cell_area_um2,1646.18
mrdb,core_area_um2,50808.4
mrdb,die_area_um2,50808.4
mrdb,excepted_endpoints,1688
mrdb,exceptions,43
mrdb,hold_slack_ns,0.01167
mrdb,max_delays_ns,12.159
mrdb,period_ns,0.909
mrdb,power_mw,31.8628
mrdb,read_latency_mode_spread,0
mrdb,setup_slack_ns,0.028851
mrdb,synth_cells,4494
mrdb,timed_endpoints,14583
mrdb,wire_length_um,264217
mrdb,write_latency_mode_spread,0
mrdb_lane,bench_read_latency_cycles,14
mrdb_lane,bench_read_words_per_kcycle,1000
mrdb_lane,bench_write_latency_cycles,12
mrdb_lane,bench_write_words_per_kcycle,1000
mrdb_lane,cell_area_um2,3511.49
mrdb_lane,core_area_um2,4130.86
mrdb_lane,die_area_um2,4284.07
mrdb_lane,excepted_endpoints,352
mrdb_lane,exceptions,22
mrdb_lane,hold_slack_ns,0.007263
mrdb_lane,max_delays_ns,12.159
mrdb_lane,period_ns,0.909
mrdb_lane,setup_slack_ns,0.044035
mrdb_lane,synth_cells,14862
mrdb_lane,timed_endpoints,35802
mrdb_lane,wire_length_um,105720
