name,figure,value
rcc_slice,bench_ack_per_kcycle,1000
rcc_slice,bench_hit_pct,93
rcc_slice,bench_mbist_cycles,7550
rcc_slice,bench_nak_latency_cycles,10
rcc_slice,bench_tx_per_kcycle,1000
rcc_slice,cell_area_um2,9334.39
rcc_slice,core_area_um2,25708.2
rcc_slice,die_area_um2,26470.7
rcc_slice,excepted_endpoints,110
rcc_slice,exceptions,6
rcc_slice,hold_slack_ns,0.004654
rcc_slice,max_delays_ns,1.25
rcc_slice,period_ns,1.25
rcc_slice,power_mw,45.1166
rcc_slice,setup_slack_ns,-0.125739
rcc_slice,synth_cells,60175
rcc_slice,timed_endpoints,61652
rcc_slice,wire_length_um,619426
