name,figure,value
lamphuna_maa,bench_ack_to_reply_cycles,11
lamphuna_maa,bench_contexts_per_cycle,1
lamphuna_maa,bench_cycles,4096
lamphuna_maa,bench_idle_end_ns,3270
lamphuna_maa,bench_idle_start_ns,1128
lamphuna_maa,bench_records_per_cycle,4
lamphuna_maa,cell_area_um2,12859.2
lamphuna_maa,core_area_um2,31009.4
lamphuna_maa,die_area_um2,32579
lamphuna_maa,excepted_endpoints,80
lamphuna_maa,exceptions,15
lamphuna_maa,hold_slack_ns,0.010082
lamphuna_maa,max_delays_ns,0.714
lamphuna_maa,period_ns,0.714
lamphuna_maa,power_mw,83.5613
lamphuna_maa,setup_slack_ns,0.017422
lamphuna_maa,synth_cells,65034
lamphuna_maa,timed_endpoints,71762
lamphuna_maa,wire_length_um,590011
