name,figure,value
mcast_tile,bench_drain_overhead_cycles,8
mcast_tile,bench_short_tile_rate_16_pct,100
mcast_tile,bench_short_tile_rate_64_pct,100
mcast_tile,cell_area_um2,2460.08
mcast_tile,core_area_um2,4304.67
mcast_tile,die_area_um2,4519.87
mcast_tile,excepted_endpoints,0
mcast_tile,exceptions,1
mcast_tile,hold_slack_ns,0.013443
mcast_tile,period_ns,0.909
mcast_tile,power_mw,4.27048
mcast_tile,setup_slack_ns,0.021996
mcast_tile,synth_cells,9665
mcast_tile,timed_endpoints,32663
mcast_tile,wire_length_um,93132.1
mcast_tile_eco,bench_drain_overhead_cycles,8
mcast_tile_eco,bench_short_tile_rate_16_pct,100
mcast_tile_eco,bench_short_tile_rate_64_pct,100
mcast_tile_eco,cell_area_um2,2540.77
mcast_tile_eco,core_area_um2,4304.67
mcast_tile_eco,die_area_um2,4519.87
mcast_tile_eco,excepted_endpoints,6
mcast_tile_eco,exceptions,2
mcast_tile_eco,hold_slack_ns,0.013967
mcast_tile_eco,period_ns,0.909
mcast_tile_eco,power_mw,5.82548
mcast_tile_eco,setup_slack_ns,0.03011
mcast_tile_eco,synth_cells,9753
mcast_tile_eco,timed_endpoints,32663
mcast_tile_eco,wire_length_um,115325
mcast_tile_power,bench_drain_overhead_cycles,8
mcast_tile_power,bench_short_tile_rate_16_pct,100
mcast_tile_power,bench_short_tile_rate_64_pct,100
mcast_tile_power,cell_area_um2,2532.08
mcast_tile_power,core_area_um2,4304.67
mcast_tile_power,die_area_um2,4519.87
mcast_tile_power,excepted_endpoints,0
mcast_tile_power,exceptions,1
mcast_tile_power,hold_slack_ns,0.014524
mcast_tile_power,period_ns,0.909
mcast_tile_power,power_mw,4.69666
mcast_tile_power,setup_slack_ns,0.029621
mcast_tile_power,synth_cells,9686
mcast_tile_power,timed_endpoints,32663
mcast_tile_power,wire_length_um,114346
mcast_top,bench_back_to_back_rate_16_pct,100
mcast_top,bench_back_to_back_rate_1_pct,40
mcast_top,bench_back_to_back_rate_2_pct,66
mcast_top,bench_back_to_back_rate_3_pct,85
mcast_top,bench_back_to_back_rate_4_pct,100
mcast_top,bench_back_to_back_rate_64_pct,100
mcast_top,bench_back_to_back_tail_rate_16_pct,94
mcast_top,bench_back_to_back_tail_rate_2_pct,66
mcast_top,bench_back_to_back_tail_rate_4_pct,80
mcast_top,bench_back_to_back_tail_rate_64_pct,98
mcast_top,bench_drain_overhead_cycles,8
mcast_top,bench_short_tile_rate_16_pct,100
mcast_top,bench_short_tile_rate_64_pct,100
mcast_top,cell_area_um2,5190.55
mcast_top,core_area_um2,99832.2
mcast_top,die_area_um2,101466
mcast_top,excepted_endpoints,232
mcast_top,exceptions,14
mcast_top,hold_slack_ns,0.01454
mcast_top,max_delays_ns,0.909
mcast_top,period_ns,0.909
mcast_top,power_mw,84.6697
mcast_top,setup_slack_ns,0.038703
mcast_top,synth_cells,18645
mcast_top,timed_endpoints,60056
mcast_top,wire_length_um,445200
mcast_top_eco,bench_back_to_back_rate_16_pct,100
mcast_top_eco,bench_back_to_back_rate_1_pct,40
mcast_top_eco,bench_back_to_back_rate_2_pct,66
mcast_top_eco,bench_back_to_back_rate_3_pct,85
mcast_top_eco,bench_back_to_back_rate_4_pct,100
mcast_top_eco,bench_back_to_back_rate_64_pct,100
mcast_top_eco,bench_back_to_back_tail_dense_rate_16_pct,96
mcast_top_eco,bench_back_to_back_tail_dense_rate_4_pct,88
mcast_top_eco,bench_back_to_back_tail_rate_16_pct,100
mcast_top_eco,bench_back_to_back_tail_rate_2_pct,66
mcast_top_eco,bench_back_to_back_tail_rate_4_pct,100
mcast_top_eco,bench_back_to_back_tail_rate_64_pct,100
mcast_top_eco,bench_back_to_back_tail_single_rate_pct,62
mcast_top_eco,bench_drain_overhead_cycles,8
mcast_top_eco,bench_short_tile_rate_16_pct,100
mcast_top_eco,bench_short_tile_rate_64_pct,100
mcast_top_eco,cell_area_um2,5202.51
mcast_top_eco,core_area_um2,99832.2
mcast_top_eco,die_area_um2,101466
mcast_top_eco,excepted_endpoints,312
mcast_top_eco,exceptions,14
mcast_top_eco,hold_slack_ns,0.014541
mcast_top_eco,max_delays_ns,0.909
mcast_top_eco,period_ns,0.909
mcast_top_eco,power_mw,103.936
mcast_top_eco,setup_slack_ns,0.038423
mcast_top_eco,synth_cells,18642
mcast_top_eco,timed_endpoints,65241
mcast_top_eco,wire_length_um,450686
mcast_top_power,bench_back_to_back_rate_16_pct,100
mcast_top_power,bench_back_to_back_rate_1_pct,40
mcast_top_power,bench_back_to_back_rate_2_pct,66
mcast_top_power,bench_back_to_back_rate_3_pct,85
mcast_top_power,bench_back_to_back_rate_4_pct,100
mcast_top_power,bench_back_to_back_rate_64_pct,100
mcast_top_power,bench_back_to_back_tail_dense_rate_16_pct,96
mcast_top_power,bench_back_to_back_tail_dense_rate_4_pct,88
mcast_top_power,bench_back_to_back_tail_rate_16_pct,100
mcast_top_power,bench_back_to_back_tail_rate_2_pct,66
mcast_top_power,bench_back_to_back_tail_rate_4_pct,100
mcast_top_power,bench_back_to_back_tail_rate_64_pct,100
mcast_top_power,bench_back_to_back_tail_single_rate_pct,62
mcast_top_power,bench_drain_overhead_cycles,8
mcast_top_power,bench_short_tile_rate_16_pct,100
mcast_top_power,bench_short_tile_rate_64_pct,100
mcast_top_power,cell_area_um2,4494.07
mcast_top_power,core_area_um2,99832.2
mcast_top_power,die_area_um2,101466
mcast_top_power,excepted_endpoints,232
mcast_top_power,exceptions,13
mcast_top_power,hold_slack_ns,0.014187
mcast_top_power,max_delays_ns,0.909
mcast_top_power,period_ns,0.909
mcast_top_power,power_mw,85.5471
mcast_top_power,setup_slack_ns,0.039969
mcast_top_power,synth_cells,18654
mcast_top_power,timed_endpoints,65241
mcast_top_power,wire_length_um,453085
