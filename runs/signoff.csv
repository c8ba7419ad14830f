name,figure,value
cheddar_occ,bench_cycles_per_block,65.29
cheddar_occ,bench_unflagged_latency_cycles,32
cheddar_occ,cell_area_um2,3849.13
cheddar_occ,core_area_um2,19158.1
cheddar_occ,die_area_um2,20382.8
cheddar_occ,excepted_endpoints,2232
cheddar_occ,exceptions,28
cheddar_occ,hold_slack_ns,0.006512
cheddar_occ,max_delays_ns,5.89285
cheddar_occ,period_ns,0.89285
cheddar_occ,power_mw,55.9623
cheddar_occ,setup_slack_ns,0.079252
cheddar_occ,synth_cells,20044
cheddar_occ,timed_endpoints,21939
cheddar_occ,wire_length_um,194591
