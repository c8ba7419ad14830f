name,figure,value
cheddar_occ,bench_cycles_per_block,65.29
cheddar_occ,bench_unflagged_latency_cycles,32
cheddar_occ,cell_area_um2,4552.66
cheddar_occ,core_area_um2,20123.8
cheddar_occ,die_area_um2,21378.6
cheddar_occ,excepted_endpoints,2052
cheddar_occ,exceptions,20
cheddar_occ,hold_slack_ns,0.007015
cheddar_occ,max_delays_ns,5.89285
cheddar_occ,period_ns,0.89285
cheddar_occ,power_mw,56.7346
cheddar_occ,setup_slack_ns,0.035914
cheddar_occ,synth_cells,23278
cheddar_occ,timed_endpoints,25659
cheddar_occ,wire_length_um,228773
cheddar_occ-eco,bench_cycles_per_block,65.29
cheddar_occ-eco,bench_unflagged_latency_cycles,32
cheddar_occ-eco,cell_area_um2,4552.66
cheddar_occ-eco,core_area_um2,20123.8
cheddar_occ-eco,die_area_um2,21378.6
cheddar_occ-eco,excepted_endpoints,2052
cheddar_occ-eco,exceptions,20
cheddar_occ-eco,hold_slack_ns,0.008088
cheddar_occ-eco,max_delays_ns,5.89285
cheddar_occ-eco,period_ns,0.89285
cheddar_occ-eco,power_mw,56.381
cheddar_occ-eco,setup_slack_ns,0.033989
cheddar_occ-eco,synth_cells,23278
cheddar_occ-eco,timed_endpoints,25659
cheddar_occ-eco,wire_length_um,228773
