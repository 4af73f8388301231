name,figure,value
npm,bench_bist_cycles,3291
npm,bench_deposit_latency_cycles,12
npm,bench_header_mega_per_s,1062.6
npm,bench_payload_gbyte_s,34
npm,bench_unaligned_1_flit_rate,0.5
npm,bench_unaligned_2_flit_rate,0.666
npm,bench_unaligned_4_flit_rate,0.8
npm,cell_area_um2,10732.8
npm,core_area_um2,291924
npm,die_area_um2,294405
npm,excepted_endpoints,680
npm,exceptions,14
npm,hold_slack_ns,-0.140077
npm,max_delays_ns,0.9411
npm,period_ns,0.9411
npm,setup_slack_ns,-0.896759
npm,synth_cells,42809
npm,timed_endpoints,123498
npm,wire_length_um,1.2858e+06
npm_slice,bench_bist_cycles,3291
npm_slice,bench_deposit_latency_cycles,12
npm_slice,bench_header_mega_per_s,1062.6
npm_slice,bench_payload_gbyte_s,34
npm_slice,bench_unaligned_1_flit_rate,0.5
npm_slice,bench_unaligned_2_flit_rate,0.666
npm_slice,bench_unaligned_4_flit_rate,0.8
npm_slice,cell_area_um2,11889.7
npm_slice,core_area_um2,23743.2
npm_slice,die_area_um2,24413.5
npm_slice,excepted_endpoints,0
npm_slice,exceptions,4
npm_slice,hold_slack_ns,0.005341
npm_slice,period_ns,0.9411
npm_slice,power_mw,78.0445
npm_slice,setup_slack_ns,0
npm_slice,synth_cells,63458
npm_slice,timed_endpoints,113357
npm_slice,wire_length_um,526483
