name,figure,value
edec,bench_cycles,18387
edec,bench_tokens_per_cycle,0.965
edec,cell_area_um2,8699.1
edec,core_area_um2,53561.1
edec,die_area_um2,54586.1
edec,excepted_endpoints,436
edec,exceptions,8
edec,hold_slack_ns,0.008522
edec,max_delays_ns,11.111
edec,period_ns,1.111
edec,power_mw,126.843
edec,setup_slack_ns,0.109453
edec,synth_cells,51885
edec,timed_endpoints,57012
edec,wire_length_um,525148
edec_1g,bench_cycles,18391
edec_1g,bench_tokens_per_cycle,0.965
edec_1g,cell_area_um2,8744.08
edec_1g,core_area_um2,53561.1
edec_1g,die_area_um2,54586.1
edec_1g,excepted_endpoints,436
edec_1g,exceptions,8
edec_1g,hold_slack_ns,0.00957
edec_1g,max_delays_ns,11
edec_1g,period_ns,1
edec_1g,power_mw,134.418
edec_1g,setup_slack_ns,0.07426
edec_1g,synth_cells,51991
edec_1g,timed_endpoints,57112
edec_1g,wire_length_um,515292
edec_eco,bench_cycles,18387
edec_eco,bench_tokens_per_cycle,0.965
edec_eco,cell_area_um2,8699.94
edec_eco,core_area_um2,53561.1
edec_eco,die_area_um2,54586.1
edec_eco,excepted_endpoints,436
edec_eco,exceptions,8
edec_eco,hold_slack_ns,0.009749
edec_eco,max_delays_ns,11.111
edec_eco,period_ns,1.111
edec_eco,power_mw,126.951
edec_eco,setup_slack_ns,0.103363
edec_eco,synth_cells,51885
edec_eco,timed_endpoints,57012
edec_eco,wire_length_um,525156
edec_eco2,bench_cycles,18387
edec_eco2,bench_tokens_per_cycle,0.965
edec_eco2,cell_area_um2,8744.87
edec_eco2,core_area_um2,53561.1
edec_eco2,die_area_um2,54586.1
edec_eco2,excepted_endpoints,436
edec_eco2,exceptions,8
edec_eco2,hold_slack_ns,0.009771
edec_eco2,max_delays_ns,11.111
edec_eco2,period_ns,1.111
edec_eco2,power_mw,126.988
edec_eco2,setup_slack_ns,0.018068
edec_eco2,synth_cells,52194
edec_eco2,timed_endpoints,57072
edec_eco2,wire_length_um,535893
edec_metal,bench_cycles,18391
edec_metal,bench_tokens_per_cycle,0.965
edec_metal,cell_area_um2,8882.34
edec_metal,core_area_um2,53561.1
edec_metal,die_area_um2,54586.1
edec_metal,excepted_endpoints,436
edec_metal,exceptions,8
edec_metal,hold_slack_ns,0.002639
edec_metal,max_delays_ns,11
edec_metal,period_ns,1
edec_metal,power_mw,135.958
edec_metal,setup_slack_ns,0.057087
edec_metal,synth_cells,51759
edec_metal,timed_endpoints,57276
edec_metal,wire_length_um,519895
edec_rev_b,bench_cycles,18391
edec_rev_b,bench_tokens_per_cycle,0.965
edec_rev_b,cell_area_um2,8814.94
edec_rev_b,core_area_um2,53561.1
edec_rev_b,die_area_um2,54586.1
edec_rev_b,excepted_endpoints,436
edec_rev_b,exceptions,8
edec_rev_b,hold_slack_ns,0.007909
edec_rev_b,max_delays_ns,11
edec_rev_b,period_ns,1
edec_rev_b,power_mw,136.335
edec_rev_b,setup_slack_ns,0.041314
edec_rev_b,synth_cells,51759
edec_rev_b,timed_endpoints,57276
edec_rev_b,wire_length_um,527977
edec_rev_c,bench_cycles,18391
edec_rev_c,bench_tokens_per_cycle,0.965
edec_rev_c,cell_area_um2,8801.79
edec_rev_c,core_area_um2,53561.1
edec_rev_c,die_area_um2,54586.1
edec_rev_c,excepted_endpoints,436
edec_rev_c,exceptions,8
edec_rev_c,hold_slack_ns,0.008903
edec_rev_c,max_delays_ns,11
edec_rev_c,period_ns,1
edec_rev_c,power_mw,135.441
edec_rev_c,setup_slack_ns,0.030189
edec_rev_c,synth_cells,51707
edec_rev_c,timed_endpoints,57332
edec_rev_c,wire_length_um,526952
edec_rev_c_900,bench_cycles,18387
edec_rev_c_900,bench_tokens_per_cycle,0.965
edec_rev_c_900,cell_area_um2,8801.79
edec_rev_c_900,core_area_um2,53561.1
edec_rev_c_900,die_area_um2,54586.1
edec_rev_c_900,excepted_endpoints,436
edec_rev_c_900,exceptions,8
edec_rev_c_900,hold_slack_ns,0.008903
edec_rev_c_900,max_delays_ns,11.111
edec_rev_c_900,period_ns,1.111
edec_rev_c_900,power_mw,128.242
edec_rev_c_900,setup_slack_ns,0.141189
edec_rev_c_900,synth_cells,51707
edec_rev_c_900,timed_endpoints,57332
edec_rev_c_900,wire_length_um,526952
edec_spare,bench_cycles,18391
edec_spare,bench_tokens_per_cycle,0.965
edec_spare,cell_area_um2,8882.34
edec_spare,core_area_um2,53561.1
edec_spare,die_area_um2,54586.1
edec_spare,excepted_endpoints,436
edec_spare,exceptions,8
edec_spare,hold_slack_ns,0.002639
edec_spare,max_delays_ns,11
edec_spare,period_ns,1
edec_spare,power_mw,135.958
edec_spare,setup_slack_ns,0.057087
edec_spare,synth_cells,51991
edec_spare,timed_endpoints,57276
edec_spare,wire_length_um,519878
