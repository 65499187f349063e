name,figure,value
falun_mxu,bench_clear_longest_wait_cycles,19
falun_mxu,bench_cycles,10067
falun_mxu,bench_drain_rate_p4_alternate,128
falun_mxu,bench_drain_rate_p8_alternate,233.74
falun_mxu,bench_drain_rate_p8_same_rows,151.18
falun_mxu,bench_first_behind_last_macs_per_cycle,32
falun_mxu,bench_first_behind_last_slow_drain_macs_per_cycle,11.32
falun_mxu,bench_last_pass_second_vector_tries,1
falun_mxu,bench_last_pass_tries_with_replay,14
falun_mxu,bench_latency_after_older_replay_cycles,39
falun_mxu,bench_latency_cycles,18
falun_mxu,bench_macs_per_cycle,256
falun_mxu,bench_output_tile_macs_per_cycle,256
falun_mxu,bench_rate_new_weights_early_macs_per_cycle,256
falun_mxu,bench_rate_new_weights_early_tile_macs_per_cycle,32
falun_mxu,bench_rate_new_weights_middle_macs_per_cycle,256
falun_mxu,bench_rate_new_weights_middle_tile_macs_per_cycle,32
falun_mxu,bench_rate_new_weights_spread_macs_per_cycle,256
falun_mxu,bench_rate_new_weights_spread_tile_macs_per_cycle,32
falun_mxu,bench_rate_new_weights_stagger_middle_macs_per_cycle,256
falun_mxu,bench_rate_new_weights_stagger_middle_tile_macs_per_cycle,32
falun_mxu,bench_rate_output_tiles_macs_per_cycle,234.2
falun_mxu,bench_rate_output_tiles_new_weights_macs_per_cycle,233.18
falun_mxu,bench_rate_output_tiles_new_weights_tile_macs_per_cycle,29.14
falun_mxu,bench_rate_output_tiles_tile_macs_per_cycle,29.26
falun_mxu,bench_tile_macs_per_cycle,32
falun_mxu,cell_area_um2,6610.64
falun_mxu,core_area_um2,183650
falun_mxu,die_area_um2,184713
falun_mxu,excepted_endpoints,3046
falun_mxu,exceptions,18
falun_mxu,hold_slack_ns,0.00209
falun_mxu,max_delays_ns,11.25
falun_mxu,period_ns,1.25
falun_mxu,power_mw,486.961
falun_mxu,setup_slack_ns,0.004723
falun_mxu,synth_cells,29007
falun_mxu,timed_endpoints,37508
falun_mxu,wire_length_um,573241
mxu_tile,bench_clear_longest_wait_cycles,19
mxu_tile,bench_cycles,10067
mxu_tile,bench_drain_rate_p4_alternate,128
mxu_tile,bench_drain_rate_p8_alternate,233.74
mxu_tile,bench_drain_rate_p8_same_rows,151.18
mxu_tile,bench_first_behind_last_macs_per_cycle,32
mxu_tile,bench_first_behind_last_slow_drain_macs_per_cycle,11.32
mxu_tile,bench_last_pass_second_vector_tries,1
mxu_tile,bench_last_pass_tries_with_replay,14
mxu_tile,bench_latency_after_older_replay_cycles,39
mxu_tile,bench_latency_cycles,18
mxu_tile,bench_macs_per_cycle,256
mxu_tile,bench_output_tile_macs_per_cycle,256
mxu_tile,bench_tile_macs_per_cycle,32
mxu_tile,cell_area_um2,8345.81
mxu_tile,core_area_um2,18110.8
mxu_tile,die_area_um2,18696.7
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.012306
mxu_tile,period_ns,1.25
mxu_tile,power_mw,58.8049
mxu_tile,setup_slack_ns,0.012624
mxu_tile,synth_cells,60596
mxu_tile,timed_endpoints,27941
mxu_tile,wire_length_um,296688
