name,figure,value
qpe_slice,bench_ack_latency_cold_cycles,10
qpe_slice,bench_ack_latency_cycles,10
qpe_slice,bench_event_rate,1
qpe_slice,bench_event_rate_one_bank_misses,0.99
qpe_slice,bench_event_rate_one_bank_misses_walker,0.8797
qpe_slice,bench_event_rate_one_bank_misses_writeback,0.5318
qpe_slice,bench_event_rate_one_pair,1
qpe_slice,bench_event_rate_two_pairs_one_bank,1
qpe_slice,bench_flush_cycles,1032
qpe_slice,bench_flush_cycles_short_lists,1033
qpe_slice,bench_flush_cycles_with_posts,1032
qpe_slice,bench_post_rate,1
qpe_slice,bench_post_rate_one_pair,1
qpe_slice,bench_post_rate_two_pairs_one_bank,0.9159
qpe_slice,bench_power_from_ns,3665.5
qpe_slice,bench_power_to_ns,18041.5
qpe_slice,bench_walker_cycles_per_record_shared_bank,10.43
qpe_slice,cell_area_um2,5765.85
qpe_slice,core_area_um2,23672.7
qpe_slice,die_area_um2,24745.1
qpe_slice,excepted_endpoints,0
qpe_slice,exceptions,2
qpe_slice,hold_slack_ns,0.008163
qpe_slice,period_ns,1.1976
qpe_slice,power_mw,47.2961
qpe_slice,setup_slack_ns,0.009841
qpe_slice,synth_cells,32255
qpe_slice,timed_endpoints,28926
qpe_slice,wire_length_um,369225
qpe_top,bench_ack_latency_cold_cycles,10
qpe_top,bench_ack_latency_cycles,10
qpe_top,bench_event_rate,1
qpe_top,bench_event_rate_one_bank_misses,0.99
qpe_top,bench_event_rate_one_pair,1
qpe_top,bench_event_rate_two_pairs_one_bank,1
qpe_top,bench_flush_cycles,1032
qpe_top,bench_flush_cycles_short_lists,1033
qpe_top,bench_flush_cycles_with_posts,1032
qpe_top,bench_post_rate,1
qpe_top,bench_post_rate_one_pair,1
qpe_top,bench_post_rate_two_pairs_one_bank,0.9159
qpe_top,bench_power_from_ns,3665.5
qpe_top,bench_power_to_ns,18041.5
qpe_top,bench_walker_cycles_per_record_shared_bank,10.43
qpe_top,cell_area_um2,1812.57
qpe_top,core_area_um2,124049
qpe_top,die_area_um2,125789
qpe_top,excepted_endpoints,76
qpe_top,exceptions,14
qpe_top,hold_slack_ns,0.012724
qpe_top,max_delays_ns,1.1976
qpe_top,period_ns,1.1976
qpe_top,power_mw,207.823
qpe_top,setup_slack_ns,0.03832
qpe_top,synth_cells,6468
qpe_top,timed_endpoints,12704
qpe_top,wire_length_um,254573
