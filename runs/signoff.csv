name,figure,value
trg,bench_cycles,402454
trg,bench_trigger_latency_cycles,6
trg,bench_vectors_per_cycle,8
trg,cell_area_um2,7318.65
trg,core_area_um2,24094.1
trg,die_area_um2,25490
trg,excepted_endpoints,360
trg,exceptions,6
trg,hold_slack_ns,0.00816
trg,max_delays_ns,0.909
trg,period_ns,0.909
trg,power_mw,58.9184
trg,setup_slack_ns,0.169928
trg,synth_cells,37795
trg,timed_endpoints,48693
trg,wire_length_um,414449
trg_eco,bench_cycles,402454
trg_eco,bench_trigger_latency_cycles,6
trg_eco,bench_vectors_per_cycle,8
trg_eco,cell_area_um2,7539.41
trg_eco,core_area_um2,24094.1
trg_eco,die_area_um2,25490
trg_eco,excepted_endpoints,360
trg_eco,exceptions,6
trg_eco,hold_slack_ns,0.007449
trg_eco,max_delays_ns,0.909
trg_eco,period_ns,0.909
trg_eco,power_mw,58.905
trg_eco,setup_slack_ns,0.150571
trg_eco,synth_cells,39756
trg_eco,timed_endpoints,48693
trg_eco,wire_length_um,416160
