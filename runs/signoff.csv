name,figure,value
leatherback_chip,bench_rate_pct,100
leatherback_chip,bench_steady_end_ns,305277
leatherback_chip,bench_steady_start_ns,105258
leatherback_chip,cell_area_um2,0
leatherback_chip,core_area_um2,3.92593e+06
leatherback_chip,die_area_um2,7.19915e+06
leatherback_chip,excepted_endpoints,42
leatherback_chip,exceptions,11
leatherback_chip,hold_slack_ns,0.496657
leatherback_chip,max_delays_ns,75
leatherback_chip,multicycles,3
leatherback_chip,period_ns,8.333
leatherback_chip,power_mw,100.809
leatherback_chip,setup_slack_ns,3.42744
leatherback_chip,synth_cells,62
leatherback_chip,timed_endpoints,112
leatherback_chip,wire_length_um,17619.6
leatherback_core,bench_rate_pct,100
leatherback_core,bench_steady_end_ns,305277
leatherback_core,bench_steady_start_ns,105258
leatherback_core,cell_area_um2,1.14923e+06
leatherback_core,core_area_um2,3.82196e+06
leatherback_core,die_area_um2,3.91111e+06
leatherback_core,excepted_endpoints,10298
leatherback_core,exceptions,20
leatherback_core,hold_slack_ns,0.05078
leatherback_core,max_delays_ns,83.333
leatherback_core,period_ns,8.333
leatherback_core,power_mw,68.2902
leatherback_core,setup_slack_ns,0.391815
leatherback_core,synth_cells,52978
leatherback_core,timed_endpoints,51650
leatherback_core,wire_length_um,4.69918e+06
