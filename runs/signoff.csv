name,figure,value
punelo,bench_cycles_per_symbol,2.9994
punelo,bench_loop_latency_cycles,9
punelo,cell_area_um2,2.11823e+06
punelo,core_area_um2,4.35373e+06
punelo,die_area_um2,7.57262e+06
punelo,excepted_endpoints,119364
punelo,exceptions,20
punelo,hold_slack_ns,-2.06912
punelo,max_delays_ns,203.333
punelo,period_ns,8.333
punelo,power_mw,161.344
punelo,setup_slack_ns,-0.963337
punelo,synth_cells,146053
punelo,timed_endpoints,208419
punelo,wire_length_um,6.99169e+06
