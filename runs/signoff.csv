name,figure,value
falun_mxu,bench_clear_longest_wait_cycles,19
falun_mxu,bench_cycles,10379
falun_mxu,bench_drain_rate_p4_alternate,128
falun_mxu,bench_drain_rate_p8_alternate,237.45
falun_mxu,bench_drain_rate_p8_same_rows,141.09
falun_mxu,bench_last_pass_second_vector_tries,1
falun_mxu,bench_last_pass_tries_with_replay,14
falun_mxu,bench_latency_cycles,18
falun_mxu,bench_macs_per_cycle,256
falun_mxu,bench_output_tile_macs_per_cycle,243.91
falun_mxu,bench_tile_macs_per_cycle,32
falun_mxu,cell_area_um2,6223.76
falun_mxu,core_area_um2,182820
falun_mxu,die_area_um2,183880
falun_mxu,excepted_endpoints,3012
falun_mxu,exceptions,18
falun_mxu,hold_slack_ns,0.009688
falun_mxu,max_delays_ns,11.25
falun_mxu,period_ns,1.25
falun_mxu,power_mw,475.817
falun_mxu,setup_slack_ns,0.015771
falun_mxu,synth_cells,28303
falun_mxu,timed_endpoints,35165
falun_mxu,wire_length_um,506127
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
