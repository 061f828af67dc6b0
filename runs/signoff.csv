name,figure,value
punelo,bench_cycles_per_symbol,2.9994
punelo,bench_loop_latency_cycles,9
punelo,cell_area_um2,1.91207e+06
punelo,core_area_um2,4.35373e+06
punelo,die_area_um2,7.57262e+06
punelo,excepted_endpoints,122575
punelo,exceptions,23
punelo,hold_slack_ns,0.032297
punelo,max_delays_ns,243.333
punelo,period_ns,8.333
punelo,power_mw,134.449
punelo,setup_slack_ns,0.229729
punelo,synth_cells,148474
punelo,timed_endpoints,207994
punelo,wire_length_um,6.03815e+06
