name,figure,value
carillon,bench_hold_response_cycles,1
carillon,bench_latency_cycles,21
carillon,bench_latency_spread_cycles,0
carillon,bench_sample_interval_cycles,4
carillon,cell_area_um2,14989.1
carillon,core_area_um2,31181.8
carillon,die_area_um2,31650.7
carillon,excepted_endpoints,356
carillon,exceptions,9
carillon,hold_slack_ns,0.008847
carillon,max_delays_ns,0.626
carillon,period_ns,0.626
carillon,power_mw,130.624
carillon,setup_slack_ns,0.005067
carillon,synth_cells,92901
carillon,timed_endpoints,58302
carillon,wire_length_um,484866
