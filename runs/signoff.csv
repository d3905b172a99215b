name,figure,value
lamphuna_maa,bench_ack_to_reply_cycles,11
lamphuna_maa,bench_backlog_drain_cycles,999999
lamphuna_maa,bench_contexts_per_cycle,1
lamphuna_maa,bench_cycles,4096
lamphuna_maa,bench_idle_end_ns,3061
lamphuna_maa,bench_idle_start_ns,1057
lamphuna_maa,bench_records_per_cycle,4
lamphuna_maa,bench_unmerged_records_per_cycle,2.974
lamphuna_maa,bench_unmerged_records_shortest,2.767
lamphuna_maa,cell_area_um2,12669.2
lamphuna_maa,core_area_um2,31009.4
lamphuna_maa,die_area_um2,32579
lamphuna_maa,excepted_endpoints,80
lamphuna_maa,exceptions,15
lamphuna_maa,hold_slack_ns,0.007162
lamphuna_maa,max_delays_ns,0.667
lamphuna_maa,period_ns,0.667
lamphuna_maa,power_mw,85.9782
lamphuna_maa,setup_slack_ns,0.010735
lamphuna_maa,synth_cells,65285
lamphuna_maa,timed_endpoints,71762
lamphuna_maa,wire_length_um,600079
lamphuna_maa-eco,bench_ack_to_reply_cycles,11
lamphuna_maa-eco,bench_contexts_per_cycle,1
lamphuna_maa-eco,bench_cycles,4096
lamphuna_maa-eco,bench_idle_end_ns,3270
lamphuna_maa-eco,bench_idle_start_ns,1128
lamphuna_maa-eco,bench_records_per_cycle,4
lamphuna_maa-eco,cell_area_um2,12859.2
lamphuna_maa-eco,core_area_um2,31009.4
lamphuna_maa-eco,die_area_um2,32579
lamphuna_maa-eco,excepted_endpoints,80
lamphuna_maa-eco,exceptions,15
lamphuna_maa-eco,hold_slack_ns,0.010082
lamphuna_maa-eco,max_delays_ns,0.714
lamphuna_maa-eco,period_ns,0.714
lamphuna_maa-eco,power_mw,83.5684
lamphuna_maa-eco,setup_slack_ns,0.014688
lamphuna_maa-eco,synth_cells,65251
lamphuna_maa-eco,timed_endpoints,71762
lamphuna_maa-eco,wire_length_um,590486
lamphuna_maa_compact,bench_ack_to_reply_cycles,11
lamphuna_maa_compact,bench_backlog_drain_cycles,999999
lamphuna_maa_compact,bench_contexts_per_cycle,1
lamphuna_maa_compact,bench_cycles,4096
lamphuna_maa_compact,bench_idle_end_ns,3061
lamphuna_maa_compact,bench_idle_start_ns,1057
lamphuna_maa_compact,bench_records_per_cycle,4
lamphuna_maa_compact,bench_unmerged_records_per_cycle,2.974
lamphuna_maa_compact,bench_unmerged_records_shortest,2.767
lamphuna_maa_compact,cell_area_um2,12583.8
lamphuna_maa_compact,core_area_um2,26901.8
lamphuna_maa_compact,die_area_um2,28366.8
lamphuna_maa_compact,excepted_endpoints,80
lamphuna_maa_compact,exceptions,15
lamphuna_maa_compact,hold_slack_ns,0.006003
lamphuna_maa_compact,max_delays_ns,0.667
lamphuna_maa_compact,period_ns,0.667
lamphuna_maa_compact,power_mw,85.3884
lamphuna_maa_compact,setup_slack_ns,0.006022
lamphuna_maa_compact,synth_cells,65285
lamphuna_maa_compact,timed_endpoints,71762
lamphuna_maa_compact,wire_length_um,617272
lamphuna_maa_portrait,bench_ack_to_reply_cycles,11
lamphuna_maa_portrait,bench_backlog_drain_cycles,999999
lamphuna_maa_portrait,bench_contexts_per_cycle,1
lamphuna_maa_portrait,bench_cycles,4096
lamphuna_maa_portrait,bench_idle_end_ns,3061
lamphuna_maa_portrait,bench_idle_start_ns,1057
lamphuna_maa_portrait,bench_records_per_cycle,4
lamphuna_maa_portrait,bench_unmerged_records_per_cycle,2.974
lamphuna_maa_portrait,bench_unmerged_records_shortest,2.767
lamphuna_maa_portrait,cell_area_um2,12685.6
lamphuna_maa_portrait,core_area_um2,31025.1
lamphuna_maa_portrait,die_area_um2,32595
lamphuna_maa_portrait,excepted_endpoints,80
lamphuna_maa_portrait,exceptions,15
lamphuna_maa_portrait,hold_slack_ns,0.005259
lamphuna_maa_portrait,max_delays_ns,0.667
lamphuna_maa_portrait,period_ns,0.667
lamphuna_maa_portrait,power_mw,84.974
lamphuna_maa_portrait,setup_slack_ns,0.008242
lamphuna_maa_portrait,synth_cells,65285
lamphuna_maa_portrait,timed_endpoints,71762
lamphuna_maa_portrait,wire_length_um,631836
