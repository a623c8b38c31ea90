name,figure,value
vdet,bench_box_interval_cycles,524
vdet,cell_area_um2,474609
vdet,core_area_um2,1.44757e+06
vdet,die_area_um2,8.07537e+06
vdet,excepted_endpoints,78
vdet,exceptions,10
vdet,hold_slack_ns,0.061887
vdet,max_delays_ns,8.417
vdet,period_ns,8.417
vdet,power_mw,159.148
vdet,setup_slack_ns,0.263583
vdet,synth_cells,15882
vdet,timed_endpoints,30230
vdet,wire_length_um,2.29021e+06
vdet_eco1,bench_box_interval_cycles,524
vdet_eco1,cell_area_um2,474609
vdet_eco1,core_area_um2,1.44757e+06
vdet_eco1,die_area_um2,8.07537e+06
vdet_eco1,excepted_endpoints,78
vdet_eco1,exceptions,10
vdet_eco1,hold_slack_ns,0.06023
vdet_eco1,max_delays_ns,8.417
vdet_eco1,period_ns,8.417
vdet_eco1,power_mw,159.152
vdet_eco1,setup_slack_ns,0.263598
vdet_eco1,synth_cells,15887
vdet_eco1,timed_endpoints,30262
vdet_eco1,wire_length_um,2.29962e+06
vdet_engine,bench_box_interval_cycles,524
vdet_engine,cell_area_um2,762006
vdet_engine,core_area_um2,1.49392e+06
vdet_engine,die_area_um2,1.58374e+06
vdet_engine,excepted_endpoints,10
vdet_engine,exceptions,6
vdet_engine,hold_slack_ns,0.014246
vdet_engine,max_delays_ns,8.417
vdet_engine,period_ns,8.417
vdet_engine,power_mw,34.7018
vdet_engine,setup_slack_ns,0.465793
vdet_engine,synth_cells,24054
vdet_engine,timed_endpoints,51446
vdet_engine,wire_length_um,1.52105e+06
