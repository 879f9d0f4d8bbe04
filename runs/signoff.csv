name,figure,value
iqeq,bench_cycles,364552
iqeq,bench_latency_cycles,12
iqeq,bench_pairs_per_us,250
iqeq,cell_area_um2,12713.2
iqeq,core_area_um2,59300.7
iqeq,die_area_um2,61432
iqeq,excepted_endpoints,190
iqeq,exceptions,14
iqeq,hold_slack_ns,0.000822
iqeq,max_delays_ns,8.5
iqeq,period_ns,1
iqeq,power_mw,49.7404
iqeq,setup_slack_ns,-0.02901
iqeq,synth_cells,91255
iqeq,timed_endpoints,33148
iqeq,wire_length_um,569940
