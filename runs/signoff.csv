name,figure,value
carillon,bench_hold_response_cycles,1
carillon,bench_latency_cycles,21
carillon,bench_latency_spread_cycles,0
carillon,bench_sample_interval_cycles,4
carillon,cell_area_um2,14261.1
carillon,core_area_um2,23340.1
carillon,die_area_um2,23746
carillon,excepted_endpoints,360
carillon,exceptions,9
carillon,hold_slack_ns,0.007333
carillon,max_delays_ns,0.678
carillon,period_ns,0.678
carillon,power_mw,88.5365
carillon,setup_slack_ns,0.005057
carillon,synth_cells,88915
carillon,timed_endpoints,74370
carillon,wire_length_um,417666
