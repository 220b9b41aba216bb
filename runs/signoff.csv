name,figure,value
bizerte_vjr,bench_cover_throughput_pct,100
bizerte_vjr,bench_cover_varied_throughput_pct,100
bizerte_vjr,bench_cycles,16253
bizerte_vjr,bench_single_class_pct,100
bizerte_vjr,bench_throughput_pct,100
bizerte_vjr,bench_window_end_ns,16994.4
bizerte_vjr,bench_window_start_ns,7750.89
bizerte_vjr,cell_area_um2,10088.3
bizerte_vjr,core_area_um2,27892.2
bizerte_vjr,die_area_um2,29826.8
bizerte_vjr,excepted_endpoints,704
bizerte_vjr,exceptions,18
bizerte_vjr,hold_slack_ns,0.005328
bizerte_vjr,max_delays_ns,2.111
bizerte_vjr,period_ns,1.111
bizerte_vjr,power_mw,113.537
bizerte_vjr,setup_slack_ns,0.008434
bizerte_vjr,synth_cells,59585
bizerte_vjr,timed_endpoints,48846
bizerte_vjr,wire_length_um,711580
bizerte_vjr_a1,bench_cover_throughput_pct,100
bizerte_vjr_a1,bench_cover_varied_throughput_pct,100
bizerte_vjr_a1,bench_cycles,16253
bizerte_vjr_a1,bench_single_class_pct,100
bizerte_vjr_a1,bench_throughput_pct,100
bizerte_vjr_a1,bench_window_end_ns,16994.4
bizerte_vjr_a1,bench_window_start_ns,7750.89
bizerte_vjr_a1,cell_area_um2,10088.3
bizerte_vjr_a1,core_area_um2,27892.2
bizerte_vjr_a1,die_area_um2,29826.8
bizerte_vjr_a1,excepted_endpoints,704
bizerte_vjr_a1,exceptions,18
bizerte_vjr_a1,hold_slack_ns,0.005328
bizerte_vjr_a1,max_delays_ns,2.111
bizerte_vjr_a1,period_ns,1.111
bizerte_vjr_a1,power_mw,113.535
bizerte_vjr_a1,setup_slack_ns,0.008434
bizerte_vjr_a1,synth_cells,59812
bizerte_vjr_a1,timed_endpoints,48846
bizerte_vjr_a1,wire_length_um,711584
