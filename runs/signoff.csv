name,figure,value
vdet,bench_box_interval_cycles,524
vdet,cell_area_um2,474573
vdet,core_area_um2,1.44757e+06
vdet,die_area_um2,8.07537e+06
vdet,excepted_endpoints,78
vdet,exceptions,10
vdet,hold_slack_ns,0.060761
vdet,max_delays_ns,8.417
vdet,period_ns,8.417
vdet,power_mw,158.631
vdet,setup_slack_ns,0.575258
vdet,synth_cells,15887
vdet,timed_endpoints,30320
vdet,wire_length_um,2.36041e+06
vdet_engine,bench_box_interval_cycles,524
vdet_engine,cell_area_um2,762088
vdet_engine,core_area_um2,1.49392e+06
vdet_engine,die_area_um2,1.58374e+06
vdet_engine,excepted_endpoints,10
vdet_engine,exceptions,6
vdet_engine,hold_slack_ns,0.117464
vdet_engine,max_delays_ns,8.417
vdet_engine,period_ns,8.417
vdet_engine,power_mw,34.6887
vdet_engine,setup_slack_ns,0.465793
vdet_engine,synth_cells,24054
vdet_engine,timed_endpoints,51446
vdet_engine,wire_length_um,1.52128e+06
