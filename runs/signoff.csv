name,figure,value
punelo,bench_cycles_per_symbol,2.9994
punelo,bench_loop_latency_cycles,9
punelo,cell_area_um2,1.93611e+06
punelo,core_area_um2,4.35373e+06
punelo,die_area_um2,7.57262e+06
punelo,excepted_endpoints,122595
punelo,exceptions,23
punelo,hold_slack_ns,0.028757
punelo,max_delays_ns,243.333
punelo,period_ns,8.333
punelo,power_mw,136.968
punelo,setup_slack_ns,0.271
punelo,synth_cells,148156
punelo,timed_endpoints,208016
punelo,wire_length_um,6.11258e+06
