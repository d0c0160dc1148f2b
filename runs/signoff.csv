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
iqse,cell_area_um2,2107.07
iqse,core_area_um2,65986.5
iqse,die_area_um2,67529.4
iqse,excepted_endpoints,0
iqse,exceptions,1
iqse,hold_slack_ns,0.009437
iqse,period_ns,1.1428
iqse,power_mw,114.145
iqse,setup_slack_ns,0.028189
iqse,synth_cells,11395
iqse,timed_endpoints,10613
iqse,wire_length_um,180917
iqse_eco,bench_cycles,12000
iqse_eco,bench_loop_latency_cycles,16
iqse_eco,bench_skew_range_mid_x_milli,2
iqse_eco,bench_skew_range_mid_y_milli,0
iqse_eco,bench_skew_range_x_milli,-186
iqse_eco,bench_skew_range_y_milli,183
iqse_eco,bench_skew_x_milli,137
iqse_eco,bench_skew_y_milli,-93
iqse_eco,bench_symbols_per_cycle,16
iqse_eco,cell_area_um2,2000.83
iqse_eco,core_area_um2,55679.3
iqse_eco,die_area_um2,57099.9
iqse_eco,excepted_endpoints,0
iqse_eco,exceptions,1
iqse_eco,hold_slack_ns,0.005829
iqse_eco,period_ns,1.1428
iqse_eco,power_mw,113.411
iqse_eco,setup_slack_ns,0.012149
iqse_eco,synth_cells,11382
iqse_eco,timed_endpoints,10595
iqse_eco,wire_length_um,167241
iqse_partition,bench_cycles,12000
iqse_partition,bench_symbols_per_cycle,4
iqse_partition,cell_area_um2,5638.73
iqse_partition,core_area_um2,13011.7
iqse_partition,die_area_um2,13511.1
iqse_partition,excepted_endpoints,0
iqse_partition,exceptions,1
iqse_partition,hold_slack_ns,0.008797
iqse_partition,period_ns,1.1428
iqse_partition,power_mw,25.2664
iqse_partition,setup_slack_ns,0.029668
iqse_partition,synth_cells,39092
iqse_partition,timed_endpoints,18290
iqse_partition,wire_length_um,148098
