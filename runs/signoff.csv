name,figure,value
trg,bench_cycles,402454
trg,bench_trigger_latency_cycles,6
trg,bench_vectors_per_cycle,8
trg,cell_area_um2,7309.97
trg,core_area_um2,24094.1
trg,die_area_um2,25490
trg,excepted_endpoints,360
trg,exceptions,6
trg,hold_slack_ns,0.00945
trg,max_delays_ns,0.909
trg,period_ns,0.909
trg,power_mw,59.1132
trg,setup_slack_ns,0.156902
trg,synth_cells,37804
trg,timed_endpoints,48693
trg,wire_length_um,407898
trg_eco,bench_cycles,402454
trg_eco,bench_trigger_latency_cycles,6
trg_eco,bench_vectors_per_cycle,8
trg_eco,cell_area_um2,7525.69
trg_eco,core_area_um2,24094.1
trg_eco,die_area_um2,25490
trg_eco,excepted_endpoints,360
trg_eco,exceptions,6
trg_eco,hold_slack_ns,0.01333
trg_eco,max_delays_ns,0.909
trg_eco,period_ns,0.909
trg_eco,power_mw,59.0974
trg_eco,setup_slack_ns,0.141748
trg_eco,synth_cells,39714
trg_eco,timed_endpoints,48693
trg_eco,wire_length_um,410089
trg_fast,bench_cycles,465685
trg_fast,bench_trigger_latency_cycles,6
trg_fast,bench_vectors_per_cycle,8
trg_fast,cell_area_um2,7423.45
trg_fast,core_area_um2,24094.1
trg_fast,die_area_um2,25490
trg_fast,excepted_endpoints,360
trg_fast,exceptions,6
trg_fast,hold_slack_ns,0.010094
trg_fast,max_delays_ns,0.714
trg_fast,period_ns,0.714
trg_fast,power_mw,74.9733
trg_fast,setup_slack_ns,0.011761
trg_fast,synth_cells,40027
trg_fast,timed_endpoints,48693
trg_fast,wire_length_um,454326
