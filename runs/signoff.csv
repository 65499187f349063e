name,figure,value
mxu_tile,bench_cycles,8331
mxu_tile,bench_drain_rate_p4_alternate,128
mxu_tile,bench_drain_rate_p8_alternate,237.45
mxu_tile,bench_drain_rate_p8_same_rows,141.09
mxu_tile,bench_last_pass_tries_with_replay,14
mxu_tile,bench_latency_cycles,18
mxu_tile,bench_macs_per_cycle,256
mxu_tile,bench_output_tile_macs_per_cycle,243.91
mxu_tile,bench_tile_macs_per_cycle,32
mxu_tile,cell_area_um2,8172.59
mxu_tile,core_area_um2,18018.9
mxu_tile,die_area_um2,18603.3
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.009756
mxu_tile,period_ns,1.25
mxu_tile,power_mw,57.5186
mxu_tile,setup_slack_ns,0.004408
mxu_tile,synth_cells,59630
mxu_tile,timed_endpoints,27373
mxu_tile,wire_length_um,281514
