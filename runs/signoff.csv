name,figure,value
mcast_tile,bench_drain_overhead_cycles,8
mcast_tile,bench_short_tile_rate_16_pct,91
mcast_tile,bench_short_tile_rate_64_pct,97
mcast_tile,cell_area_um2,2460.52
mcast_tile,core_area_um2,4304.67
mcast_tile,die_area_um2,4519.87
mcast_tile,excepted_endpoints,0
mcast_tile,exceptions,1
mcast_tile,hold_slack_ns,0.013807
mcast_tile,period_ns,0.909
mcast_tile,power_mw,4.26726
mcast_tile,setup_slack_ns,0.003886
mcast_tile,synth_cells,9665
mcast_tile,timed_endpoints,32663
mcast_tile,wire_length_um,93146.7
mcast_top,bench_back_to_back_rate_16_pct,90
mcast_top,bench_back_to_back_rate_1_pct,36
mcast_top,bench_back_to_back_rate_2_pct,52
mcast_top,bench_back_to_back_rate_64_pct,97
mcast_top,bench_drain_overhead_cycles,8
mcast_top,bench_short_tile_rate_16_pct,91
mcast_top,bench_short_tile_rate_64_pct,97
mcast_top,cell_area_um2,4777.09
mcast_top,core_area_um2,99832.2
mcast_top,die_area_um2,101466
mcast_top,excepted_endpoints,232
mcast_top,exceptions,14
mcast_top,hold_slack_ns,0.013731
mcast_top,max_delays_ns,0.909
mcast_top,period_ns,0.909
mcast_top,power_mw,83.1088
mcast_top,setup_slack_ns,0
mcast_top,synth_cells,17328
mcast_top,timed_endpoints,58760
mcast_top,wire_length_um,434066
