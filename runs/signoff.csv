name,figure,value
srob,bench_cycles_per_store,3
srob,bench_head_to_egress_cycles,8
srob,bench_power_window_end_ns,7243.7
srob,bench_power_window_start_ns,4812.9
srob,cell_area_um2,4369.84
srob,core_area_um2,19477.5
srob,die_area_um2,20119.7
srob,die_aspect_ratio,1.4
srob,excepted_endpoints,9028
srob,exceptions,14
srob,hold_slack_ns,0.012378
srob,max_delays_ns,13.333
srob,period_ns,1.111
srob,power_mw,108.722
srob,setup_slack_ns,0.109464
srob,synth_cells,23279
srob,timed_endpoints,83071
srob,wire_length_um,271136
srob-1g,bench_cycles_per_store,3
srob-1g,bench_head_to_egress_cycles,8
srob-1g,bench_power_window_end_ns,6520
srob-1g,bench_power_window_start_ns,4332
srob-1g,cell_area_um2,4443.65
srob-1g,core_area_um2,19477.5
srob-1g,die_area_um2,20119.7
srob-1g,die_aspect_ratio,1.4
srob-1g,excepted_endpoints,9028
srob-1g,exceptions,14
srob-1g,hold_slack_ns,0.011071
srob-1g,max_delays_ns,13
srob-1g,period_ns,1
srob-1g,power_mw,120.938
srob-1g,setup_slack_ns,0.055976
srob-1g,store_rate_per_us,333.333
srob-1g,synth_cells,23817
srob-1g,timed_endpoints,83071
srob-1g,wire_length_um,285073
srob-1g-lp,bench_cycles_per_store,3
srob-1g-lp,bench_head_to_egress_cycles,8
srob-1g-lp,bench_power_window_end_ns,6520
srob-1g-lp,bench_power_window_start_ns,4332
srob-1g-lp,cell_area_um2,4380.2
srob-1g-lp,core_area_um2,19477.5
srob-1g-lp,die_area_um2,20119.7
srob-1g-lp,die_aspect_ratio,1.4
srob-1g-lp,excepted_endpoints,9028
srob-1g-lp,exceptions,14
srob-1g-lp,hold_slack_ns,0.011506
srob-1g-lp,max_delays_ns,13
srob-1g-lp,period_ns,1
srob-1g-lp,power_mw,72.7702
srob-1g-lp,setup_slack_ns,0.077606
srob-1g-lp,store_rate_per_us,333.333
srob-1g-lp,synth_cells,23804
srob-1g-lp,timed_endpoints,83215
srob-1g-lp,wire_length_um,280474
srob-1g-lp-mend,bench_cycles_per_store,3
srob-1g-lp-mend,bench_head_to_egress_cycles,8
srob-1g-lp-mend,bench_notice_clears_allocates,161
srob-1g-lp-mend,bench_notice_clears_commits,160
srob-1g-lp-mend,bench_notice_clears_credit_excess_worst_edges,2
srob-1g-lp-mend,bench_notice_clears_credit_worst_edges,36
srob-1g-lp-mend,bench_notice_clears_late_credits,0
srob-1g-lp-mend,bench_notice_hold_scope_cases,50
srob-1g-lp-mend,bench_notice_hold_scope_credit_to_invalidation_least_edges,2
srob-1g-lp-mend,bench_notice_hold_scope_entries_held,16
srob-1g-lp-mend,bench_notice_hold_scope_held_hits,48
srob-1g-lp-mend,bench_notice_hold_scope_lone_store_edges,7
srob-1g-lp-mend,bench_notice_hold_scope_offsets,25
srob-1g-lp-mend,bench_notice_hold_scope_worst_edges,7
srob-1g-lp-mend,bench_notice_latency_worst_edges,8
srob-1g-lp-mend,bench_notice_same_line_hits,8
srob-1g-lp-mend,bench_notice_same_line_miss_flit_to_egress_edges,8
srob-1g-lp-mend,bench_notice_same_line_miss_write_to_credit_edges,1
srob-1g-lp-mend,bench_notice_same_line_misses,13
srob-1g-lp-mend,bench_notice_same_line_notice_to_credit_edges,13
srob-1g-lp-mend,bench_notice_stream_allocates,630
srob-1g-lp-mend,bench_notice_stream_cycles_per_store,3
srob-1g-lp-mend,bench_notice_stream_evicts,0
srob-1g-lp-mend,bench_notice_stream_flit_to_egress_edges,8
srob-1g-lp-mend,bench_notice_stream_late_stores,0
srob-1g-lp-mend,bench_notice_stream_ready_to_egress_edges,8
srob-1g-lp-mend,bench_notice_way_reuse_allocates,476
srob-1g-lp-mend,bench_notice_way_reuse_allocates_before_commit,476
srob-1g-lp-mend,bench_notice_way_reuse_burst_noted_entries_position_0,16
srob-1g-lp-mend,bench_notice_way_reuse_burst_noted_entries_position_1,16
srob-1g-lp-mend,bench_notice_way_reuse_burst_noted_entries_position_2,16
srob-1g-lp-mend,bench_notice_way_reuse_burst_noted_entries_position_3,12
srob-1g-lp-mend,bench_notice_way_reuse_cases,138
srob-1g-lp-mend,bench_notice_way_reuse_credit_excess_worst_edges,7
srob-1g-lp-mend,bench_notice_way_reuse_error_cases,0
srob-1g-lp-mend,bench_notice_way_reuse_late_credits,0
srob-1g-lp-mend,bench_notice_way_reuse_noted_clears,476
srob-1g-lp-mend,bench_power_window_end_ns,6522
srob-1g-lp-mend,bench_power_window_start_ns,4334
srob-1g-lp-mend,cell_area_um2,4450.63
srob-1g-lp-mend,core_area_um2,19477.5
srob-1g-lp-mend,die_area_um2,20119.7
srob-1g-lp-mend,die_aspect_ratio,1.4
srob-1g-lp-mend,excepted_endpoints,9164
srob-1g-lp-mend,exceptions,14
srob-1g-lp-mend,hold_slack_ns,0.011838
srob-1g-lp-mend,max_delays_ns,13
srob-1g-lp-mend,period_ns,1
srob-1g-lp-mend,power_mw,72.9721
srob-1g-lp-mend,setup_slack_ns,0.06311
srob-1g-lp-mend,store_rate_per_us,333.333
srob-1g-lp-mend,synth_cells,24481
srob-1g-lp-mend,timed_endpoints,84293
srob-1g-lp-mend,wire_length_um,287437
srob-eco,bench_cycles_per_store,3
srob-eco,bench_head_to_egress_cycles,8
srob-eco,bench_power_window_end_ns,7243.7
srob-eco,bench_power_window_start_ns,4812.9
srob-eco,cell_area_um2,4435.91
srob-eco,core_area_um2,19477.5
srob-eco,die_area_um2,20119.7
srob-eco,die_aspect_ratio,1.4
srob-eco,excepted_endpoints,9028
srob-eco,exceptions,14
srob-eco,hold_slack_ns,0.012873
srob-eco,max_delays_ns,13.333
srob-eco,period_ns,1.111
srob-eco,power_mw,108.885
srob-eco,setup_slack_ns,0.158288
srob-eco,synth_cells,23640
srob-eco,timed_endpoints,83071
srob-eco,wire_length_um,282757
srob-mend,bench_cycles_per_store,3
srob-mend,bench_head_to_egress_cycles,8
srob-mend,bench_notice_clears_allocates,161
srob-mend,bench_notice_clears_commits,160
srob-mend,bench_notice_clears_credit_excess_worst_edges,2
srob-mend,bench_notice_clears_credit_worst_edges,36
srob-mend,bench_notice_clears_late_credits,0
srob-mend,bench_notice_hold_scope_cases,50
srob-mend,bench_notice_hold_scope_credit_to_invalidation_least_edges,2
srob-mend,bench_notice_hold_scope_entries_held,16
srob-mend,bench_notice_hold_scope_held_hits,48
srob-mend,bench_notice_hold_scope_lone_store_edges,7
srob-mend,bench_notice_hold_scope_offsets,25
srob-mend,bench_notice_hold_scope_worst_edges,7
srob-mend,bench_notice_latency_worst_edges,8
srob-mend,bench_notice_same_line_hits,8
srob-mend,bench_notice_same_line_miss_flit_to_egress_edges,8
srob-mend,bench_notice_same_line_miss_write_to_credit_edges,1
srob-mend,bench_notice_same_line_misses,13
srob-mend,bench_notice_same_line_notice_to_credit_edges,13
srob-mend,bench_notice_stream_allocates,630
srob-mend,bench_notice_stream_cycles_per_store,3
srob-mend,bench_notice_stream_evicts,0
srob-mend,bench_notice_stream_flit_to_egress_edges,8
srob-mend,bench_notice_stream_late_stores,0
srob-mend,bench_notice_stream_ready_to_egress_edges,8
srob-mend,bench_notice_way_reuse_allocates,476
srob-mend,bench_notice_way_reuse_allocates_before_commit,476
srob-mend,bench_notice_way_reuse_burst_noted_entries_position_0,16
srob-mend,bench_notice_way_reuse_burst_noted_entries_position_1,16
srob-mend,bench_notice_way_reuse_burst_noted_entries_position_2,16
srob-mend,bench_notice_way_reuse_burst_noted_entries_position_3,12
srob-mend,bench_notice_way_reuse_cases,138
srob-mend,bench_notice_way_reuse_credit_excess_worst_edges,7
srob-mend,bench_notice_way_reuse_error_cases,0
srob-mend,bench_notice_way_reuse_late_credits,0
srob-mend,bench_notice_way_reuse_noted_clears,476
srob-mend,bench_power_window_end_ns,7245.9
srob-mend,bench_power_window_start_ns,4815.1
srob-mend,cell_area_um2,4433.81
srob-mend,core_area_um2,19477.5
srob-mend,die_area_um2,20119.7
srob-mend,die_aspect_ratio,1.4
srob-mend,excepted_endpoints,9164
srob-mend,exceptions,14
srob-mend,hold_slack_ns,0.011198
srob-mend,max_delays_ns,13.333
srob-mend,period_ns,1.111
srob-mend,power_mw,108.674
srob-mend,setup_slack_ns,0.125764
srob-mend,synth_cells,24403
srob-mend,timed_endpoints,84149
srob-mend,wire_length_um,280138
srob-metal,bench_cycles_per_store,3
srob-metal,bench_head_to_egress_cycles,8
srob-metal,bench_power_window_end_ns,7243.7
srob-metal,bench_power_window_start_ns,4812.9
srob-metal,cell_area_um2,4435.91
srob-metal,core_area_um2,19477.5
srob-metal,die_area_um2,20119.7
srob-metal,die_aspect_ratio,1.4
srob-metal,excepted_endpoints,9032
srob-metal,exceptions,14
srob-metal,hold_slack_ns,0.012874
srob-metal,max_delays_ns,13.333
srob-metal,period_ns,1.111
srob-metal,power_mw,108.886
srob-metal,setup_slack_ns,0.158288
srob-metal,synth_cells,23723
srob-metal,timed_endpoints,83073
srob-metal,wire_length_um,283136
