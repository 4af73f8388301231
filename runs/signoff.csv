name,figure,value
npm_slice,bench_bist_cycles,3291
npm_slice,bench_deposit_latency_cycles,12
npm_slice,bench_header_mega_per_s,1062.6
npm_slice,bench_payload_gbyte_s,34
npm_slice,bench_unaligned_1_flit_rate,0.5
npm_slice,bench_unaligned_2_flit_rate,0.666
npm_slice,bench_unaligned_4_flit_rate,0.8
npm_slice,cell_area_um2,11182.7
npm_slice,core_area_um2,23743.2
npm_slice,die_area_um2,24413.5
npm_slice,excepted_endpoints,0
npm_slice,exceptions,4
npm_slice,hold_slack_ns,-0.00201
npm_slice,period_ns,0.9411
npm_slice,power_mw,76.5843
npm_slice,setup_slack_ns,-0.008961
npm_slice,synth_cells,58229
npm_slice,timed_endpoints,110269
npm_slice,wire_length_um,446167
