name,figure,value
iqse,bench_cycles,12000
iqse,bench_loop_latency_cycles,16
iqse,bench_skew_range_mid_x_milli,2
iqse,bench_skew_range_mid_y_milli,0
iqse,bench_skew_range_x_milli,-186
iqse,bench_skew_range_y_milli,183
iqse,bench_skew_x_milli,137
iqse,bench_skew_y_milli,-93
iqse,bench_symbols_per_cycle,16
iqse,cell_area_um2,2220.15
iqse,core_area_um2,65986.5
iqse,die_area_um2,67529.4
iqse,excepted_endpoints,0
iqse,exceptions,1
iqse,hold_slack_ns,0.008731
iqse,period_ns,1.1428
iqse,power_mw,128.444
iqse,setup_slack_ns,0.018739
iqse,synth_cells,13430
iqse,timed_endpoints,10501
iqse,wire_length_um,206587
iqse_partition,bench_cycles,12000
iqse_partition,bench_symbols_per_cycle,4
iqse_partition,cell_area_um2,6723.39
iqse_partition,core_area_um2,13011.7
iqse_partition,die_area_um2,13511.1
iqse_partition,excepted_endpoints,0
iqse_partition,exceptions,1
iqse_partition,hold_slack_ns,0.010146
iqse_partition,period_ns,1.1428
iqse_partition,power_mw,28.7657
iqse_partition,setup_slack_ns,0.034685
iqse_partition,synth_cells,54204
iqse_partition,timed_endpoints,17990
iqse_partition,wire_length_um,190929
