name,figure,value
mrdb,bench_read_latency_cycles,14
mrdb,bench_read_words_per_kcycle,1000
mrdb,bench_write_latency_cycles,12
mrdb,bench_write_words_per_kcycle,1000
mrdb,cell_area_um2,1663.23
mrdb,core_area_um2,50808.4
mrdb,die_area_um2,50808.4
mrdb,excepted_endpoints,1688
mrdb,exceptions,43
mrdb,hold_slack_ns,0.013735
mrdb,max_delays_ns,12.159
mrdb,period_ns,0.909
mrdb,power_mw,99.0923
mrdb,read_latency_mode_spread,0
mrdb,setup_slack_ns,0.029622
mrdb,synth_cells,4514
mrdb,timed_endpoints,14583
mrdb,wire_length_um,263954
mrdb,write_latency_mode_spread,0
mrdb_9600,bench_read_latency_cycles,14
mrdb_9600,bench_read_words_per_kcycle,1000
mrdb_9600,bench_write_latency_cycles,12
mrdb_9600,bench_write_words_per_kcycle,1000
mrdb_9600,cell_area_um2,1649.06
mrdb_9600,core_area_um2,50808.4
mrdb_9600,die_area_um2,50808.4
mrdb_9600,excepted_endpoints,1688
mrdb_9600,exceptions,43
mrdb_9600,hold_slack_ns,0.013859
mrdb_9600,max_delays_ns,12.083
mrdb_9600,period_ns,0.833
mrdb_9600,power_mw,97.3583
mrdb_9600,read_latency_mode_spread,0
mrdb_9600,setup_slack_ns,0.037075
mrdb_9600,synth_cells,4505
mrdb_9600,timed_endpoints,14583
mrdb_9600,wire_length_um,259528
mrdb_9600,write_latency_mode_spread,0
mrdb_eco,bench_read_latency_cycles,14
mrdb_eco,bench_read_words_per_kcycle,1000
mrdb_eco,bench_write_latency_cycles,12
mrdb_eco,bench_write_words_per_kcycle,1000
mrdb_eco,cell_area_um2,1663.23
mrdb_eco,core_area_um2,50808.4
mrdb_eco,die_area_um2,50808.4
mrdb_eco,excepted_endpoints,1688
mrdb_eco,exceptions,43
mrdb_eco,hold_slack_ns,0.013735
mrdb_eco,max_delays_ns,12.159
mrdb_eco,period_ns,0.909
mrdb_eco,power_mw,99.3182
mrdb_eco,read_latency_mode_spread,0
mrdb_eco,setup_slack_ns,0.029706
mrdb_eco,synth_cells,4514
mrdb_eco,timed_endpoints,14583
mrdb_eco,wire_length_um,263954
mrdb_eco,write_latency_mode_spread,0
mrdb_eco22,bench_read_latency_cycles,14
mrdb_eco22,bench_read_words_per_kcycle,1000
mrdb_eco22,bench_write_latency_cycles,12
mrdb_eco22,bench_write_words_per_kcycle,1000
mrdb_eco22,cell_area_um2,1649.06
mrdb_eco22,core_area_um2,50808.4
mrdb_eco22,die_area_um2,50808.4
mrdb_eco22,excepted_endpoints,1688
mrdb_eco22,exceptions,43
mrdb_eco22,hold_slack_ns,0.013859
mrdb_eco22,max_delays_ns,12.083
mrdb_eco22,period_ns,0.833
mrdb_eco22,power_mw,97.575
mrdb_eco22,read_latency_mode_spread,0
mrdb_eco22,setup_slack_ns,0.037283
mrdb_eco22,synth_cells,4505
mrdb_eco22,timed_endpoints,14583
mrdb_eco22,wire_length_um,259528
mrdb_eco22,write_latency_mode_spread,0
mrdb_eco22_8800,bench_read_latency_cycles,14
mrdb_eco22_8800,bench_read_words_per_kcycle,1000
mrdb_eco22_8800,bench_write_latency_cycles,12
mrdb_eco22_8800,bench_write_words_per_kcycle,1000
mrdb_eco22_8800,cell_area_um2,1649.06
mrdb_eco22_8800,core_area_um2,50808.4
mrdb_eco22_8800,die_area_um2,50808.4
mrdb_eco22_8800,excepted_endpoints,1688
mrdb_eco22_8800,exceptions,43
mrdb_eco22_8800,hold_slack_ns,0.013859
mrdb_eco22_8800,max_delays_ns,12.159
mrdb_eco22_8800,period_ns,0.909
mrdb_eco22_8800,power_mw,90.8518
mrdb_eco22_8800,read_latency_mode_spread,0
mrdb_eco22_8800,setup_slack_ns,0.109525
mrdb_eco22_8800,synth_cells,4505
mrdb_eco22_8800,timed_endpoints,14583
mrdb_eco22_8800,wire_length_um,259528
mrdb_eco22_8800,write_latency_mode_spread,0
mrdb_eco23,bench_read_latency_cycles,14
mrdb_eco23,bench_read_words_per_kcycle,1000
mrdb_eco23,bench_write_latency_cycles,12
mrdb_eco23,bench_write_words_per_kcycle,1000
mrdb_eco23,cell_area_um2,1649.06
mrdb_eco23,core_area_um2,50808.4
mrdb_eco23,die_area_um2,50808.4
mrdb_eco23,excepted_endpoints,1688
mrdb_eco23,exceptions,43
mrdb_eco23,hold_slack_ns,0.013859
mrdb_eco23,max_delays_ns,12.083
mrdb_eco23,period_ns,0.833
mrdb_eco23,power_mw,97.6469
mrdb_eco23,read_latency_mode_spread,0
mrdb_eco23,setup_slack_ns,0.037693
mrdb_eco23,synth_cells,4505
mrdb_eco23,timed_endpoints,14583
mrdb_eco23,wire_length_um,259528
mrdb_eco23,write_latency_mode_spread,0
mrdb_eco23_8800,bench_read_latency_cycles,14
mrdb_eco23_8800,bench_read_words_per_kcycle,1000
mrdb_eco23_8800,bench_write_latency_cycles,12
mrdb_eco23_8800,bench_write_words_per_kcycle,1000
mrdb_eco23_8800,cell_area_um2,1649.06
mrdb_eco23_8800,core_area_um2,50808.4
mrdb_eco23_8800,die_area_um2,50808.4
mrdb_eco23_8800,excepted_endpoints,1688
mrdb_eco23_8800,exceptions,43
mrdb_eco23_8800,hold_slack_ns,0.013859
mrdb_eco23_8800,max_delays_ns,12.159
mrdb_eco23_8800,period_ns,0.909
mrdb_eco23_8800,power_mw,90.9191
mrdb_eco23_8800,read_latency_mode_spread,0
mrdb_eco23_8800,setup_slack_ns,0.109293
mrdb_eco23_8800,synth_cells,4505
mrdb_eco23_8800,timed_endpoints,14583
mrdb_eco23_8800,wire_length_um,259528
mrdb_eco23_8800,write_latency_mode_spread,0
mrdb_lane,bench_read_latency_cycles,14
mrdb_lane,bench_read_words_per_kcycle,1000
mrdb_lane,bench_write_latency_cycles,12
mrdb_lane,bench_write_words_per_kcycle,1000
mrdb_lane,cell_area_um2,3515.03
mrdb_lane,core_area_um2,4130.86
mrdb_lane,die_area_um2,4284.07
mrdb_lane,excepted_endpoints,352
mrdb_lane,exceptions,22
mrdb_lane,hold_slack_ns,0.008164
mrdb_lane,max_delays_ns,12.159
mrdb_lane,period_ns,0.909
mrdb_lane,power_mw,8.38981
mrdb_lane,setup_slack_ns,0.042458
mrdb_lane,synth_cells,14862
mrdb_lane,timed_endpoints,35802
mrdb_lane,wire_length_um,105774
mrdb_lane_9600,bench_read_latency_cycles,14
mrdb_lane_9600,bench_read_words_per_kcycle,1000
mrdb_lane_9600,bench_write_latency_cycles,12
mrdb_lane_9600,bench_write_words_per_kcycle,1000
mrdb_lane_9600,cell_area_um2,3376.47
mrdb_lane_9600,core_area_um2,4130.86
mrdb_lane_9600,die_area_um2,4284.07
mrdb_lane_9600,excepted_endpoints,352
mrdb_lane_9600,exceptions,22
mrdb_lane_9600,hold_slack_ns,0.008276
mrdb_lane_9600,max_delays_ns,12.083
mrdb_lane_9600,period_ns,0.833
mrdb_lane_9600,power_mw,7.81743
mrdb_lane_9600,setup_slack_ns,0.007168
mrdb_lane_9600,synth_cells,15017
mrdb_lane_9600,timed_endpoints,35802
mrdb_lane_9600,wire_length_um,102428
mrdb_lane_eco,bench_read_latency_cycles,14
mrdb_lane_eco,bench_read_words_per_kcycle,1000
mrdb_lane_eco,bench_write_latency_cycles,12
mrdb_lane_eco,bench_write_words_per_kcycle,1000
mrdb_lane_eco,cell_area_um2,3523.77
mrdb_lane_eco,core_area_um2,4130.86
mrdb_lane_eco,die_area_um2,4284.07
mrdb_lane_eco,excepted_endpoints,352
mrdb_lane_eco,exceptions,22
mrdb_lane_eco,hold_slack_ns,0.008164
mrdb_lane_eco,max_delays_ns,12.159
mrdb_lane_eco,period_ns,0.909
mrdb_lane_eco,power_mw,8.41802
mrdb_lane_eco,setup_slack_ns,0.040208
mrdb_lane_eco,synth_cells,14876
mrdb_lane_eco,timed_endpoints,35802
mrdb_lane_eco,wire_length_um,106845
mrdb_lane_eco22,bench_read_latency_cycles,14
mrdb_lane_eco22,bench_read_words_per_kcycle,1000
mrdb_lane_eco22,bench_write_latency_cycles,12
mrdb_lane_eco22,bench_write_words_per_kcycle,1000
mrdb_lane_eco22,cell_area_um2,3391.18
mrdb_lane_eco22,core_area_um2,4130.86
mrdb_lane_eco22,die_area_um2,4284.07
mrdb_lane_eco22,excepted_endpoints,352
mrdb_lane_eco22,exceptions,22
mrdb_lane_eco22,hold_slack_ns,0.008276
mrdb_lane_eco22,max_delays_ns,12.083
mrdb_lane_eco22,period_ns,0.833
mrdb_lane_eco22,power_mw,7.84508
mrdb_lane_eco22,setup_slack_ns,0.00772
mrdb_lane_eco22,synth_cells,15167
mrdb_lane_eco22,timed_endpoints,35847
mrdb_lane_eco22,wire_length_um,104221
mrdb_lane_eco22_8800,bench_read_latency_cycles,14
mrdb_lane_eco22_8800,bench_read_words_per_kcycle,1000
mrdb_lane_eco22_8800,bench_write_latency_cycles,12
mrdb_lane_eco22_8800,bench_write_words_per_kcycle,1000
mrdb_lane_eco22_8800,cell_area_um2,3391.18
mrdb_lane_eco22_8800,core_area_um2,4130.86
mrdb_lane_eco22_8800,die_area_um2,4284.07
mrdb_lane_eco22_8800,excepted_endpoints,352
mrdb_lane_eco22_8800,exceptions,22
mrdb_lane_eco22_8800,hold_slack_ns,0.008276
mrdb_lane_eco22_8800,max_delays_ns,12.159
mrdb_lane_eco22_8800,period_ns,0.909
mrdb_lane_eco22_8800,power_mw,7.36023
mrdb_lane_eco22_8800,setup_slack_ns,0.02464
mrdb_lane_eco22_8800,synth_cells,15167
mrdb_lane_eco22_8800,timed_endpoints,35847
mrdb_lane_eco22_8800,wire_length_um,104221
mrdb_lane_eco23,bench_read_latency_cycles,14
mrdb_lane_eco23,bench_read_words_per_kcycle,1000
mrdb_lane_eco23,bench_write_latency_cycles,12
mrdb_lane_eco23,bench_write_words_per_kcycle,1000
mrdb_lane_eco23,cell_area_um2,3399.31
mrdb_lane_eco23,core_area_um2,4130.86
mrdb_lane_eco23,die_area_um2,4284.07
mrdb_lane_eco23,excepted_endpoints,352
mrdb_lane_eco23,exceptions,22
mrdb_lane_eco23,hold_slack_ns,0.008276
mrdb_lane_eco23,max_delays_ns,12.083
mrdb_lane_eco23,period_ns,0.833
mrdb_lane_eco23,power_mw,7.85404
mrdb_lane_eco23,setup_slack_ns,0.006784
mrdb_lane_eco23,synth_cells,15604
mrdb_lane_eco23,timed_endpoints,35847
mrdb_lane_eco23,wire_length_um,106033
mrdb_lane_eco23_8800,bench_read_latency_cycles,14
mrdb_lane_eco23_8800,bench_read_words_per_kcycle,1000
mrdb_lane_eco23_8800,bench_write_latency_cycles,12
mrdb_lane_eco23_8800,bench_write_words_per_kcycle,1000
mrdb_lane_eco23_8800,cell_area_um2,3399.31
mrdb_lane_eco23_8800,core_area_um2,4130.86
mrdb_lane_eco23_8800,die_area_um2,4284.07
mrdb_lane_eco23_8800,excepted_endpoints,352
mrdb_lane_eco23_8800,exceptions,22
mrdb_lane_eco23_8800,hold_slack_ns,0.008276
mrdb_lane_eco23_8800,max_delays_ns,12.159
mrdb_lane_eco23_8800,period_ns,0.909
mrdb_lane_eco23_8800,power_mw,7.36861
mrdb_lane_eco23_8800,setup_slack_ns,0.023694
mrdb_lane_eco23_8800,synth_cells,15604
mrdb_lane_eco23_8800,timed_endpoints,35847
mrdb_lane_eco23_8800,wire_length_um,106033
mrdb_lane_release2,bench_read_latency_cycles,14
mrdb_lane_release2,bench_read_words_per_kcycle,1000
mrdb_lane_release2,bench_write_latency_cycles,12
mrdb_lane_release2,bench_write_words_per_kcycle,1000
mrdb_lane_release2,cell_area_um2,3376.47
mrdb_lane_release2,core_area_um2,4130.86
mrdb_lane_release2,die_area_um2,4284.07
mrdb_lane_release2,excepted_endpoints,352
mrdb_lane_release2,exceptions,22
mrdb_lane_release2,hold_slack_ns,0.008276
mrdb_lane_release2,max_delays_ns,12.159
mrdb_lane_release2,period_ns,0.909
mrdb_lane_release2,power_mw,7.31638
mrdb_lane_release2,setup_slack_ns,0.031848
mrdb_lane_release2,synth_cells,15017
mrdb_lane_release2,timed_endpoints,35802
mrdb_lane_release2,wire_length_um,102428
mrdb_release2,bench_read_latency_cycles,14
mrdb_release2,bench_read_words_per_kcycle,1000
mrdb_release2,bench_write_latency_cycles,12
mrdb_release2,bench_write_words_per_kcycle,1000
mrdb_release2,cell_area_um2,1649.06
mrdb_release2,core_area_um2,50808.4
mrdb_release2,die_area_um2,50808.4
mrdb_release2,excepted_endpoints,1688
mrdb_release2,exceptions,43
mrdb_release2,hold_slack_ns,0.013859
mrdb_release2,max_delays_ns,12.159
mrdb_release2,period_ns,0.909
mrdb_release2,power_mw,90.502
mrdb_release2,read_latency_mode_spread,0
mrdb_release2,setup_slack_ns,0.109556
mrdb_release2,synth_cells,4505
mrdb_release2,timed_endpoints,14583
mrdb_release2,wire_length_um,259528
mrdb_release2,write_latency_mode_spread,0
