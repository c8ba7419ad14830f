name,figure,value
cheddar_occ,bench_cycles_per_block,65.29
cheddar_occ,bench_unflagged_latency_cycles,32
cheddar_occ,cell_area_um2,4928.71
cheddar_occ,core_area_um2,20123.8
cheddar_occ,die_area_um2,21378.6
cheddar_occ,excepted_endpoints,2350
cheddar_occ,exceptions,20
cheddar_occ,hold_slack_ns,0.008342
cheddar_occ,max_delays_ns,5.89285
cheddar_occ,period_ns,0.89285
cheddar_occ,power_mw,38.6757
cheddar_occ,setup_slack_ns,0.119424
cheddar_occ,synth_cells,24183
cheddar_occ,timed_endpoints,27031
cheddar_occ,wire_length_um,243304
cheddar_occ_1250,bench_cycles_per_block,65.29
cheddar_occ_1250,bench_unflagged_latency_cycles,32
cheddar_occ_1250,cell_area_um2,4928.71
cheddar_occ_1250,core_area_um2,20123.8
cheddar_occ_1250,die_area_um2,21378.6
cheddar_occ_1250,excepted_endpoints,2350
cheddar_occ_1250,exceptions,20
cheddar_occ_1250,hold_slack_ns,0.008342
cheddar_occ_1250,max_delays_ns,5.8
cheddar_occ_1250,period_ns,0.8
cheddar_occ_1250,power_mw,43.0209
cheddar_occ_1250,setup_slack_ns,0.026574
cheddar_occ_1250,synth_cells,24183
cheddar_occ_1250,timed_endpoints,27031
cheddar_occ_1250,wire_length_um,243304
cheddar_occ_1250_mark_clear,bench_cycles_per_block,65.29
cheddar_occ_1250_mark_clear,bench_unflagged_latency_cycles,32
cheddar_occ_1250_mark_clear,cell_area_um2,4859.79
cheddar_occ_1250_mark_clear,core_area_um2,20123.8
cheddar_occ_1250_mark_clear,die_area_um2,21378.6
cheddar_occ_1250_mark_clear,excepted_endpoints,2332
cheddar_occ_1250_mark_clear,exceptions,20
cheddar_occ_1250_mark_clear,hold_slack_ns,0.008203
cheddar_occ_1250_mark_clear,max_delays_ns,5.8
cheddar_occ_1250_mark_clear,period_ns,0.8
cheddar_occ_1250_mark_clear,power_mw,64.252
cheddar_occ_1250_mark_clear,setup_slack_ns,0.023908
cheddar_occ_1250_mark_clear,synth_cells,24271
cheddar_occ_1250_mark_clear,timed_endpoints,26889
cheddar_occ_1250_mark_clear,wire_length_um,242589
cheddar_occ_1250_result_stall,bench_cycles_per_block,65.29
cheddar_occ_1250_result_stall,bench_unflagged_latency_cycles,32
cheddar_occ_1250_result_stall,cell_area_um2,4870.54
cheddar_occ_1250_result_stall,core_area_um2,20123.8
cheddar_occ_1250_result_stall,die_area_um2,21378.6
cheddar_occ_1250_result_stall,excepted_endpoints,2352
cheddar_occ_1250_result_stall,exceptions,20
cheddar_occ_1250_result_stall,hold_slack_ns,0.00775
cheddar_occ_1250_result_stall,max_delays_ns,5.8
cheddar_occ_1250_result_stall,period_ns,0.8
cheddar_occ_1250_result_stall,power_mw,42.4712
cheddar_occ_1250_result_stall,setup_slack_ns,0.029492
cheddar_occ_1250_result_stall,synth_cells,24183
cheddar_occ_1250_result_stall,timed_endpoints,26926
cheddar_occ_1250_result_stall,wire_length_um,241184
cheddar_occ_mark_clear,bench_cycles_per_block,65.29
cheddar_occ_mark_clear,bench_unflagged_latency_cycles,32
cheddar_occ_mark_clear,cell_area_um2,4859.79
cheddar_occ_mark_clear,core_area_um2,20123.8
cheddar_occ_mark_clear,die_area_um2,21378.6
cheddar_occ_mark_clear,excepted_endpoints,2332
cheddar_occ_mark_clear,exceptions,20
cheddar_occ_mark_clear,hold_slack_ns,0.008203
cheddar_occ_mark_clear,max_delays_ns,5.89285
cheddar_occ_mark_clear,period_ns,0.89285
cheddar_occ_mark_clear,power_mw,57.7148
cheddar_occ_mark_clear,setup_slack_ns,0.116758
cheddar_occ_mark_clear,synth_cells,24271
cheddar_occ_mark_clear,timed_endpoints,26889
cheddar_occ_mark_clear,wire_length_um,242589
cheddar_occ_result_stall,bench_cycles_per_block,65.29
cheddar_occ_result_stall,bench_unflagged_latency_cycles,32
cheddar_occ_result_stall,cell_area_um2,4870.54
cheddar_occ_result_stall,core_area_um2,20123.8
cheddar_occ_result_stall,die_area_um2,21378.6
cheddar_occ_result_stall,excepted_endpoints,2352
cheddar_occ_result_stall,exceptions,20
cheddar_occ_result_stall,hold_slack_ns,0.00775
cheddar_occ_result_stall,max_delays_ns,5.89285
cheddar_occ_result_stall,period_ns,0.89285
cheddar_occ_result_stall,power_mw,38.1831
cheddar_occ_result_stall,setup_slack_ns,0.122342
cheddar_occ_result_stall,synth_cells,24183
cheddar_occ_result_stall,timed_endpoints,26926
cheddar_occ_result_stall,wire_length_um,241184
