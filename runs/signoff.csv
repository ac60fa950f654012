name,figure,value
gansu_roc,bench_bist_from_ns,63965.3
gansu_roc,bench_bist_to_ns,476148
gansu_roc,bench_hits_per_kcycle,416.58
gansu_roc,bench_peak_from_ns,51523.3
gansu_roc,bench_peak_to_ns,330317
gansu_roc,bench_sweep_from_ns,274.3
gansu_roc,bench_sweep_to_ns,34139.6
gansu_roc,cell_area_um2,2.13352e+06
gansu_roc,core_area_um2,6.1226e+06
gansu_roc,die_area_um2,1.03723e+07
gansu_roc,excepted_endpoints,11288
gansu_roc,exceptions,16
gansu_roc,hold_slack_ns,0.050302
gansu_roc,max_delays_ns,58.333
gansu_roc,multicycles,3
gansu_roc,period_ns,8.333
gansu_roc,power_mw,87.141
gansu_roc,setup_slack_ns,0.120694
gansu_roc,synth_cells,170439
gansu_roc,timed_endpoints,114767
gansu_roc,wire_length_um,9.79609e+06
