name,figure,value
hos_bank,bench_commit_records_per_cycle,2
hos_bank,bench_cycles,2748
hos_bank,bench_gather_latency_cycles,9
hos_bank,bench_gather_records_per_cycle,8
hos_bank,cell_area_um2,7939.95
hos_bank,core_area_um2,21426
hos_bank,die_area_um2,22067
hos_bank,excepted_endpoints,0
hos_bank,exceptions,2
hos_bank,hold_slack_ns,0.009854
hos_bank,period_ns,0.909
hos_bank,power_mw,48.0553
hos_bank,setup_slack_ns,0.01242
hos_bank,synth_cells,42136
hos_bank,timed_endpoints,44630
hos_bank,wire_length_um,564965
hos_bank_b0,bench_commit_records_per_cycle,2
hos_bank_b0,bench_cycles,2748
hos_bank_b0,bench_gather_latency_cycles,9
hos_bank_b0,bench_gather_records_per_cycle,8
hos_bank_b0,cell_area_um2,7967.31
hos_bank_b0,core_area_um2,21426
hos_bank_b0,die_area_um2,22067
hos_bank_b0,eco_cells,262
hos_bank_b0,excepted_endpoints,0
hos_bank_b0,exceptions,2
hos_bank_b0,hold_slack_ns,0.009849
hos_bank_b0,period_ns,0.909
hos_bank_b0,power_mw,48.1205
hos_bank_b0,setup_slack_ns,0.010759
hos_bank_b0,synth_cells,41803
hos_bank_b0,timed_endpoints,44662
hos_bank_b0,wire_length_um,567324
hos_top,bench_commit_records_per_cycle,2
hos_top,bench_cycles,2748
hos_top,bench_gather_latency_cycles,9
hos_top,bench_gather_records_per_cycle,8
hos_top,cell_area_um2,5048.11
hos_top,core_area_um2,152958
hos_top,die_area_um2,156593
hos_top,excepted_endpoints,1038
hos_top,exceptions,16
hos_top,hold_slack_ns,0.00756
hos_top,max_delays_ns,0.909
hos_top,period_ns,0.909
hos_top,power_mw,261.765
hos_top,setup_slack_ns,0.009714
hos_top,synth_cells,14497
hos_top,timed_endpoints,33280
hos_top,wire_length_um,943346
hos_top_b0,bench_commit_records_per_cycle,2
hos_top_b0,bench_cycles,2748
hos_top_b0,bench_gather_latency_cycles,9
hos_top_b0,bench_gather_records_per_cycle,8
hos_top_b0,cell_area_um2,5048.11
hos_top_b0,core_area_um2,152958
hos_top_b0,die_area_um2,156593
hos_top_b0,excepted_endpoints,1038
hos_top_b0,exceptions,16
hos_top_b0,hold_slack_ns,0.00756
hos_top_b0,max_delays_ns,0.909
hos_top_b0,period_ns,0.909
hos_top_b0,power_mw,262.026
hos_top_b0,setup_slack_ns,0.009714
hos_top_b0,synth_cells,14497
hos_top_b0,timed_endpoints,33280
hos_top_b0,wire_length_um,943346
hos_xbar,bench_commit_records_per_cycle,2
hos_xbar,bench_cycles,2748
hos_xbar,bench_gather_latency_cycles,9
hos_xbar,bench_gather_records_per_cycle,8
hos_xbar,cell_area_um2,8666.82
hos_xbar,core_area_um2,16770.5
hos_xbar,die_area_um2,17384
hos_xbar,excepted_endpoints,0
hos_xbar,exceptions,2
hos_xbar,hold_slack_ns,0.005319
hos_xbar,period_ns,0.909
hos_xbar,power_mw,34.291
hos_xbar,setup_slack_ns,0.013085
hos_xbar,synth_cells,30381
hos_xbar,timed_endpoints,56834
hos_xbar,wire_length_um,754780
