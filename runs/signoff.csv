name,figure,value
hos_bank,bench_commit_records_per_cycle,2
hos_bank,bench_cycles,2048
hos_bank,bench_gather_latency_cycles,9
hos_bank,bench_gather_records_per_cycle,8
hos_bank,cell_area_um2,7923.88
hos_bank,core_area_um2,21426
hos_bank,die_area_um2,22067
hos_bank,excepted_endpoints,0
hos_bank,exceptions,2
hos_bank,hold_slack_ns,0.008994
hos_bank,period_ns,0.909
hos_bank,power_mw,50.196
hos_bank,setup_slack_ns,0.001226
hos_bank,synth_cells,41309
hos_bank,timed_endpoints,44630
hos_bank,wire_length_um,532158
hos_top,bench_commit_records_per_cycle,2
hos_top,bench_cycles,2048
hos_top,bench_gather_latency_cycles,9
hos_top,bench_gather_records_per_cycle,8
hos_top,cell_area_um2,5926.7
hos_top,core_area_um2,128729
hos_top,die_area_um2,132118
hos_top,excepted_endpoints,654
hos_top,exceptions,14
hos_top,hold_slack_ns,-0.329577
hos_top,max_delays_ns,0.909
hos_top,period_ns,0.909
hos_top,power_mw,100.213
hos_top,setup_slack_ns,-0.102161
hos_top,synth_cells,14497
hos_top,timed_endpoints,33290
hos_top,wire_length_um,1.55817e+06
hos_xbar,bench_commit_records_per_cycle,2
hos_xbar,bench_cycles,2048
hos_xbar,bench_gather_latency_cycles,9
hos_xbar,bench_gather_records_per_cycle,8
hos_xbar,cell_area_um2,9420.68
hos_xbar,core_area_um2,14527.5
hos_xbar,die_area_um2,15204
hos_xbar,hold_slack_ns,0.001924
hos_xbar,period_ns,0.909
hos_xbar,power_mw,42.1533
hos_xbar,setup_slack_ns,0.001007
hos_xbar,synth_cells,30378
hos_xbar,wire_length_um,562702
