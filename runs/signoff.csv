name,figure,value
qpe_slice,bench_ack_latency_cold_cycles,10
qpe_slice,bench_ack_latency_cycles,10
qpe_slice,bench_event_rate,1
qpe_slice,bench_event_rate_one_bank_misses,0.988
qpe_slice,bench_event_rate_one_bank_misses_walker,0.8771
qpe_slice,bench_event_rate_one_bank_misses_writeback,0.5246
qpe_slice,bench_event_rate_one_pair,1
qpe_slice,bench_event_rate_pairs_one_slice_64,0.721
qpe_slice,bench_event_rate_pairs_one_slice_8,0.9573
qpe_slice,bench_event_rate_shared_bank,0.4251
qpe_slice,bench_event_rate_shared_bank_from_record_9,0.4221
qpe_slice,bench_event_rate_shared_bank_worst_180_cycles,0.4
qpe_slice,bench_event_rate_two_pairs_one_bank,1
qpe_slice,bench_flush_cycles,1032
qpe_slice,bench_flush_cycles_short_lists,1033
qpe_slice,bench_flush_cycles_with_posts,1032
qpe_slice,bench_flush_short_lists_with_posts_beside,846
qpe_slice,bench_flush_short_lists_with_posts_cycles,4488
qpe_slice,bench_post_rate,1
qpe_slice,bench_post_rate_failed_pairs_one_slice,0.63
qpe_slice,bench_post_rate_few_pairs_one_slice,0.6549
qpe_slice,bench_post_rate_one_pair,1
qpe_slice,bench_post_rate_pairs_one_slice_2,1
qpe_slice,bench_post_rate_pairs_one_slice_4,1
qpe_slice,bench_post_rate_pairs_one_slice_64,0.6549
qpe_slice,bench_post_rate_pairs_one_slice_8,0.8709
qpe_slice,bench_post_rate_two_pairs_one_bank,0.9987
qpe_slice,bench_power_from_ns,3665.5
qpe_slice,bench_power_to_ns,18041.5
qpe_slice,bench_walker_busy_pair_wait_records,98
qpe_slice,bench_walker_cycles_per_record_shared_bank,11.07
qpe_slice,bench_walker_refused_wait_records,64
qpe_slice,bench_walker_turn_completions,223
qpe_slice,bench_walker_turn_wait_cycles,305
qpe_slice,bench_walker_wrap_wait_records,361
qpe_slice,cell_area_um2,6012.84
qpe_slice,core_area_um2,23672.7
qpe_slice,die_area_um2,24745.1
qpe_slice,excepted_endpoints,0
qpe_slice,exceptions,2
qpe_slice,hold_slack_ns,0.005108
qpe_slice,period_ns,1.1976
qpe_slice,power_mw,47.8236
qpe_slice,setup_slack_ns,0.009562
qpe_slice,synth_cells,34059
qpe_slice,timed_endpoints,29870
qpe_slice,wire_length_um,375025
qpe_top,bench_ack_latency_cold_cycles,10
qpe_top,bench_ack_latency_cycles,10
qpe_top,bench_event_rate,1
qpe_top,bench_event_rate_one_bank_misses,0.988
qpe_top,bench_event_rate_one_pair,1
qpe_top,bench_event_rate_pairs_one_slice_64,0.721
qpe_top,bench_event_rate_pairs_one_slice_8,0.9573
qpe_top,bench_event_rate_shared_bank,0.4251
qpe_top,bench_event_rate_shared_bank_from_record_9,0.4221
qpe_top,bench_event_rate_shared_bank_worst_180_cycles,0.4
qpe_top,bench_event_rate_two_pairs_one_bank,1
qpe_top,bench_flush_cycles,1032
qpe_top,bench_flush_cycles_short_lists,1033
qpe_top,bench_flush_cycles_with_posts,1032
qpe_top,bench_flush_short_lists_with_posts_beside,846
qpe_top,bench_flush_short_lists_with_posts_cycles,4488
qpe_top,bench_post_rate,1
qpe_top,bench_post_rate_failed_pairs_one_slice,0.63
qpe_top,bench_post_rate_few_pairs_one_slice,0.6549
qpe_top,bench_post_rate_one_pair,1
qpe_top,bench_post_rate_pairs_one_slice_2,1
qpe_top,bench_post_rate_pairs_one_slice_4,1
qpe_top,bench_post_rate_pairs_one_slice_64,0.6549
qpe_top,bench_post_rate_pairs_one_slice_8,0.8709
qpe_top,bench_post_rate_two_pairs_one_bank,0.9987
qpe_top,bench_power_from_ns,3665.5
qpe_top,bench_power_to_ns,18041.5
qpe_top,bench_walker_busy_pair_wait_records,98
qpe_top,bench_walker_cycles_per_record_shared_bank,11.07
qpe_top,bench_walker_refused_wait_records,64
qpe_top,bench_walker_turn_completions,223
qpe_top,bench_walker_turn_wait_cycles,305
qpe_top,bench_walker_wrap_wait_records,361
qpe_top,cell_area_um2,1808.62
qpe_top,core_area_um2,124049
qpe_top,die_area_um2,125789
qpe_top,excepted_endpoints,76
qpe_top,exceptions,14
qpe_top,hold_slack_ns,0.013887
qpe_top,max_delays_ns,1.1976
qpe_top,period_ns,1.1976
qpe_top,power_mw,209.919
qpe_top,setup_slack_ns,0.033247
qpe_top,synth_cells,6468
qpe_top,timed_endpoints,12704
qpe_top,wire_length_um,248345
