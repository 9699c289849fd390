name,figure,value
carillon,bench_hold_response_cycles,1
carillon,bench_latency_cycles,21
carillon,bench_latency_spread_cycles,0
carillon,bench_sample_interval_cycles,4
carillon,cell_area_um2,14168.9
carillon,core_area_um2,23340.1
carillon,die_area_um2,23746
carillon,excepted_endpoints,360
carillon,exceptions,9
carillon,hold_slack_ns,0.007266
carillon,max_delays_ns,0.678
carillon,period_ns,0.678
carillon,power_mw,88.4021
carillon,setup_slack_ns,0.005054
carillon,synth_cells,89002
carillon,timed_endpoints,74370
carillon,wire_length_um,423376
