name,figure,value
lamphuna_maa,bench_ack_to_reply_cycles,11
lamphuna_maa,bench_contexts_per_cycle,1
lamphuna_maa,bench_cycles,4096
lamphuna_maa,bench_idle_end_ns,3176
lamphuna_maa,bench_idle_start_ns,1034
lamphuna_maa,bench_records_per_cycle,4
lamphuna_maa,cell_area_um2,23433.4
lamphuna_maa,core_area_um2,46105.5
lamphuna_maa,die_area_um2,48018.4
lamphuna_maa,excepted_endpoints,80
lamphuna_maa,exceptions,15
lamphuna_maa,hold_slack_ns,0.008898
lamphuna_maa,max_delays_ns,0.714
lamphuna_maa,period_ns,0.714
lamphuna_maa,power_mw,91.7665
lamphuna_maa,setup_slack_ns,0.005656
lamphuna_maa,synth_cells,119777
lamphuna_maa,timed_endpoints,129350
lamphuna_maa,wire_length_um,1.09323e+06
