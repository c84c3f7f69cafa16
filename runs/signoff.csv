name,figure,value
tsu,bench_cycles,8315
tsu,bench_rows_per_cycle,0.985
tsu,cell_area_um2,9193.65
tsu,core_area_um2,26945.2
tsu,die_area_um2,27820.7
tsu,excepted_endpoints,130
tsu,exceptions,11
tsu,hold_slack_ns,0.001313
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,63.2246
tsu,setup_slack_ns,0.013308
tsu,synth_cells,57398
tsu,timed_endpoints,43196
tsu,wire_length_um,509407
