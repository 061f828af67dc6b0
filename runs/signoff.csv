name,figure,value
punelo,bench_cycles_per_symbol,2.9994
punelo,bench_loop_latency_cycles,9
punelo,cell_area_um2,1.91608e+06
punelo,core_area_um2,4.35373e+06
punelo,die_area_um2,7.57262e+06
punelo,excepted_endpoints,121092
punelo,exceptions,21
punelo,hold_slack_ns,0.0143
punelo,max_delays_ns,203.333
punelo,period_ns,8.333
punelo,power_mw,137.849
punelo,setup_slack_ns,0.222619
punelo,synth_cells,147213
punelo,timed_endpoints,207447
punelo,wire_length_um,6.06433e+06
