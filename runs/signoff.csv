name,figure,value
iqeq,bench_cycles,364596
iqeq,bench_latency_cycles,12
iqeq,bench_pairs_per_us,250
iqeq,cell_area_um2,12016.1
iqeq,core_area_um2,58534.6
iqeq,die_area_um2,60652.8
iqeq,excepted_endpoints,190
iqeq,exceptions,14
iqeq,hold_slack_ns,0.008257
iqeq,max_delays_ns,8.5
iqeq,period_ns,1
iqeq,power_mw,49.719
iqeq,setup_slack_ns,0.03004
iqeq,synth_cells,89970
iqeq,timed_endpoints,33198
iqeq,wire_length_um,557820
iqeq_eco1,bench_cycles,364596
iqeq_eco1,bench_latency_cycles,12
iqeq_eco1,bench_pairs_per_us,250
iqeq_eco1,cell_area_um2,11969.5
iqeq_eco1,core_area_um2,58344.3
iqeq_eco1,die_area_um2,60458.7
iqeq_eco1,excepted_endpoints,190
iqeq_eco1,exceptions,14
iqeq_eco1,hold_slack_ns,0.006394
iqeq_eco1,max_delays_ns,8.5
iqeq_eco1,period_ns,1
iqeq_eco1,power_mw,49.7205
iqeq_eco1,setup_slack_ns,0.016617
iqeq_eco1,synth_cells,88770
iqeq_eco1,timed_endpoints,33198
iqeq_eco1,wire_length_um,563928
iqeq_eco2,bench_cycles,364596
iqeq_eco2,bench_latency_cycles,12
iqeq_eco2,bench_pairs_per_us,250
iqeq_eco2,cell_area_um2,12075.8
iqeq_eco2,core_area_um2,58534.6
iqeq_eco2,die_area_um2,60652.8
iqeq_eco2,excepted_endpoints,190
iqeq_eco2,exceptions,14
iqeq_eco2,hold_slack_ns,0.002927
iqeq_eco2,max_delays_ns,8.5
iqeq_eco2,period_ns,1
iqeq_eco2,power_mw,49.7811
iqeq_eco2,setup_slack_ns,0.028403
iqeq_eco2,synth_cells,90207
iqeq_eco2,timed_endpoints,33202
iqeq_eco2,wire_length_um,558337
