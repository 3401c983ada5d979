name,figure,value
leatherback_core,bench_rate_pct,100
leatherback_core,bench_steady_end_ns,305277
leatherback_core,bench_steady_start_ns,105258
leatherback_core,cell_area_um2,1.06775e+06
leatherback_core,core_area_um2,3.82196e+06
leatherback_core,die_area_um2,3.91111e+06
leatherback_core,excepted_endpoints,13086
leatherback_core,exceptions,10
leatherback_core,hold_slack_ns,-3.27729
leatherback_core,max_delays_ns,58.333
leatherback_core,period_ns,8.333
leatherback_core,power_mw,69.6159
leatherback_core,setup_slack_ns,-5.54116
leatherback_core,synth_cells,51846
leatherback_core,timed_endpoints,57867
leatherback_core,wire_length_um,4.86808e+06
