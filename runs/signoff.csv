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
