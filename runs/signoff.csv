name,figure,value
trg,bench_cycles,402454
trg,bench_trigger_latency_cycles,6
trg,bench_vectors_per_cycle,8
trg,cell_area_um2,7466.96
trg,core_area_um2,24094.1
trg,die_area_um2,25490
trg,excepted_endpoints,360
trg,exceptions,6
trg,hold_slack_ns,0.008303
trg,max_delays_ns,0.909
trg,period_ns,0.909
trg,power_mw,59.4101
trg,setup_slack_ns,0.141741
trg,synth_cells,37876
trg,timed_endpoints,49032
trg,wire_length_um,415815
trg_eco,bench_cycles,402454
trg_eco,bench_trigger_latency_cycles,6
trg_eco,bench_vectors_per_cycle,8
trg_eco,cell_area_um2,7694.45
trg_eco,core_area_um2,24094.1
trg_eco,die_area_um2,25490
trg_eco,excepted_endpoints,360
trg_eco,exceptions,6
trg_eco,hold_slack_ns,0.014207
trg_eco,max_delays_ns,0.909
trg_eco,period_ns,0.909
trg_eco,power_mw,59.3998
trg_eco,setup_slack_ns,0.124662
trg_eco,synth_cells,39774
trg_eco,timed_endpoints,49032
trg_eco,wire_length_um,418172
trg_fast,bench_cycles,465685
trg_fast,bench_trigger_latency_cycles,6
trg_fast,bench_vectors_per_cycle,8
trg_fast,cell_area_um2,7571.74
trg_fast,core_area_um2,24094.1
trg_fast,die_area_um2,25490
trg_fast,excepted_endpoints,360
trg_fast,exceptions,6
trg_fast,hold_slack_ns,0.008237
trg_fast,max_delays_ns,0.714
trg_fast,period_ns,0.714
trg_fast,power_mw,75.0712
trg_fast,setup_slack_ns,0.020479
trg_fast,synth_cells,40071
trg_fast,timed_endpoints,49032
trg_fast,wire_length_um,450193
