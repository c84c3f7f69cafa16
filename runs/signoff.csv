name,figure,value
tsu,bench_cycles,8315
tsu,bench_rows_per_cycle,0.985
tsu,cell_area_um2,9644.84
tsu,core_area_um2,26945.2
tsu,die_area_um2,27820.7
tsu,excepted_endpoints,130
tsu,exceptions,11
tsu,hold_slack_ns,-0.007597
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,67.9728
tsu,setup_slack_ns,0.006427
tsu,synth_cells,57398
tsu,timed_endpoints,43196
tsu,wire_length_um,515019
