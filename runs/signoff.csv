name,figure,value
gansu_roc,bench_bist_from_ns,63965.3
gansu_roc,bench_bist_to_ns,476148
gansu_roc,bench_hits_per_kcycle,416.57
gansu_roc,bench_peak_from_ns,51473.3
gansu_roc,bench_peak_to_ns,330257
gansu_roc,bench_sweep_from_ns,274.3
gansu_roc,bench_sweep_to_ns,34139.6
gansu_roc,cell_area_um2,2.135e+06
gansu_roc,core_area_um2,6.1226e+06
gansu_roc,die_area_um2,1.03723e+07
gansu_roc,excepted_endpoints,11244
gansu_roc,exceptions,16
gansu_roc,hold_slack_ns,0.036032
gansu_roc,max_delays_ns,58.333
gansu_roc,multicycles,3
gansu_roc,period_ns,8.333
gansu_roc,power_mw,83.9379
gansu_roc,setup_slack_ns,0.049512
gansu_roc,synth_cells,165279
gansu_roc,timed_endpoints,114544
gansu_roc,wire_length_um,9.7967e+06
