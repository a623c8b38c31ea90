name,figure,value
vdet,bench_box_interval_cycles,524
vdet,cell_area_um2,492034
vdet,core_area_um2,1.45358e+06
vdet,die_area_um2,8.08151e+06
vdet,excepted_endpoints,76
vdet,exceptions,10
vdet,hold_slack_ns,0.092037
vdet,max_delays_ns,8.417
vdet,period_ns,8.417
vdet,power_mw,110.128
vdet,setup_slack_ns,0.172668
vdet,synth_cells,14495
vdet,timed_endpoints,32206
vdet,wire_length_um,2.408e+06
vdet_engine,bench_box_interval_cycles,524
vdet_engine,cell_area_um2,792296
vdet_engine,core_area_um2,1.49392e+06
vdet_engine,die_area_um2,1.58374e+06
vdet_engine,excepted_endpoints,10
vdet_engine,exceptions,6
vdet_engine,hold_slack_ns,0.107256
vdet_engine,max_delays_ns,8.417
vdet_engine,period_ns,8.417
vdet_engine,power_mw,24.5387
vdet_engine,setup_slack_ns,0.429588
vdet_engine,synth_cells,25599
vdet_engine,timed_endpoints,51596
vdet_engine,wire_length_um,1.88301e+06
