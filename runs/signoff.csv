name,figure,value
oxheart_rpe,bench_blocks_per_cycle,4
oxheart_rpe,bench_traffic_from_ns,2649
oxheart_rpe,bench_traffic_to_ns,10459
oxheart_rpe,bench_wrap_latency_cycles,7
oxheart_rpe,cell_area_um2,8312.68
oxheart_rpe,core_area_um2,21185.9
oxheart_rpe,die_area_um2,22463.6
oxheart_rpe,excepted_endpoints,766
oxheart_rpe,exceptions,18
oxheart_rpe,hold_slack_ns,0.004582
oxheart_rpe,max_delays_ns,7.16876
oxheart_rpe,period_ns,0.888889
oxheart_rpe,power_mw,122.437
oxheart_rpe,setup_slack_ns,0.015851
oxheart_rpe,synth_cells,41225
oxheart_rpe,timed_endpoints,46539
oxheart_rpe,wire_length_um,635606
oxheart_rpe-forced_switch,bench_blocks_per_cycle,4
oxheart_rpe-forced_switch,bench_traffic_from_ns,2649
oxheart_rpe-forced_switch,bench_traffic_to_ns,10459
oxheart_rpe-forced_switch,bench_wrap_latency_cycles,7
oxheart_rpe-forced_switch,cell_area_um2,7991.72
oxheart_rpe-forced_switch,core_area_um2,21185.9
oxheart_rpe-forced_switch,die_area_um2,22463.6
oxheart_rpe-forced_switch,excepted_endpoints,762
oxheart_rpe-forced_switch,exceptions,18
oxheart_rpe-forced_switch,hold_slack_ns,0.004009
oxheart_rpe-forced_switch,max_delays_ns,7.16876
oxheart_rpe-forced_switch,period_ns,0.888889
oxheart_rpe-forced_switch,power_mw,121.705
oxheart_rpe-forced_switch,setup_slack_ns,0.004286
oxheart_rpe-forced_switch,synth_cells,41020
oxheart_rpe-forced_switch,timed_endpoints,46483
oxheart_rpe-forced_switch,wire_length_um,630676
