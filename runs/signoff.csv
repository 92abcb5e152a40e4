name,figure,value
eie_engine,bench_recompute_cycles,35034
eie_engine,bench_step_latency,106
eie_engine,bench_step_period,200
eie_engine,cell_area_um2,11463.3
eie_engine,core_area_um2,48502.8
eie_engine,die_area_um2,50861.3
eie_engine,excepted_endpoints,367
eie_engine,exceptions,14
eie_engine,hold_slack_ns,0.010044
eie_engine,max_delays_ns,1.25
eie_engine,period_ns,1.25
eie_engine,power_mw,79.6177
eie_engine,setup_slack_ns,0.016445
eie_engine,synth_cells,78170
eie_engine,timed_endpoints,46806
eie_engine,wire_length_um,736606
eie_engine_eco,bench_recompute_cycles,35034
eie_engine_eco,bench_step_latency,106
eie_engine_eco,bench_step_period,200
eie_engine_eco,cell_area_um2,11464.5
eie_engine_eco,core_area_um2,48502.8
eie_engine_eco,die_area_um2,50861.3
eie_engine_eco,excepted_endpoints,367
eie_engine_eco,exceptions,14
eie_engine_eco,hold_slack_ns,0.01025
eie_engine_eco,max_delays_ns,1.25
eie_engine_eco,period_ns,1.25
eie_engine_eco,power_mw,79.8288
eie_engine_eco,setup_slack_ns,0.00469
eie_engine_eco,synth_cells,78170
eie_engine_eco,timed_endpoints,46806
eie_engine_eco,wire_length_um,736638
