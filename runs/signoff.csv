name,figure,value
iqeq,bench_cycles,364552
iqeq,bench_latency_cycles,12
iqeq,bench_pairs_per_us,250
iqeq,cell_area_um2,11934.4
iqeq,core_area_um2,58344.3
iqeq,die_area_um2,60458.7
iqeq,excepted_endpoints,190
iqeq,exceptions,14
iqeq,hold_slack_ns,0.006879
iqeq,max_delays_ns,8.5
iqeq,period_ns,1
iqeq,power_mw,49.6887
iqeq,setup_slack_ns,0.017164
iqeq,synth_cells,88466
iqeq,timed_endpoints,33102
iqeq,wire_length_um,558584
