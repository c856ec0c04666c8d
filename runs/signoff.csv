name,figure,value
rcc,bench_ack_per_kcycle,998
rcc,bench_hit_pct,93
rcc,bench_mbist_cycles,7550
rcc,bench_nak_latency_cycles,10
rcc,bench_tx_per_kcycle,1000
rcc,cell_area_um2,24566.1
rcc,core_area_um2,167658
rcc,die_area_um2,169468
rcc,excepted_endpoints,1161
rcc,exceptions,19
rcc,hold_slack_ns,-0.030904
rcc,max_delays_ns,1.25
rcc,period_ns,1.25
rcc,power_mw,230.518
rcc,setup_slack_ns,-0.491067
rcc,synth_cells,130820
rcc,timed_endpoints,168763
rcc,wire_length_um,2.09287e+06
rcc_slice,bench_ack_per_kcycle,1000
rcc_slice,bench_hit_pct,94
rcc_slice,bench_mbist_cycles,7550
rcc_slice,bench_nak_latency_cycles,10
rcc_slice,bench_tx_per_kcycle,999
rcc_slice,cell_area_um2,8926.17
rcc_slice,core_area_um2,25528.1
rcc_slice,die_area_um2,26286.9
rcc_slice,excepted_endpoints,122
rcc_slice,exceptions,6
rcc_slice,hold_slack_ns,0.005332
rcc_slice,max_delays_ns,1.25
rcc_slice,period_ns,1.25
rcc_slice,power_mw,44.266
rcc_slice,setup_slack_ns,0.026906
rcc_slice,synth_cells,57845
rcc_slice,timed_endpoints,62333
rcc_slice,wire_length_um,479644
