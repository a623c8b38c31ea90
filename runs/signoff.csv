name,figure,value
vdet,bench_box_interval_cycles,524
vdet,cell_area_um2,460304
vdet,core_area_um2,1.44757e+06
vdet,die_area_um2,8.07537e+06
vdet,excepted_endpoints,78
vdet,exceptions,10
vdet,hold_slack_ns,0.058326
vdet,max_delays_ns,8.417
vdet,period_ns,8.417
vdet,power_mw,157.065
vdet,setup_slack_ns,0.427472
vdet,synth_cells,15830
vdet,timed_endpoints,30134
vdet,wire_length_um,2.22222e+06
vdet_engine,bench_box_interval_cycles,524
vdet_engine,cell_area_um2,749797
vdet_engine,core_area_um2,1.49781e+06
vdet_engine,die_area_um2,1.58547e+06
vdet_engine,excepted_endpoints,10
vdet_engine,exceptions,6
vdet_engine,hold_slack_ns,0.109312
vdet_engine,max_delays_ns,8.417
vdet_engine,period_ns,8.417
vdet_engine,power_mw,33.9592
vdet_engine,setup_slack_ns,0.488484
vdet_engine,synth_cells,24054
vdet_engine,timed_endpoints,51330
vdet_engine,wire_length_um,1.5049e+06
