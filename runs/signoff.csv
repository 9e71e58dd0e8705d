name,figure,value
txmac,bench_latency_cycles,7
txmac,bench_line_rate_gbps,403.91
txmac,cell_area_um2,9550.91
txmac,core_area_um2,24041.4
txmac,die_area_um2,25765.8
txmac,excepted_endpoints,504
txmac,exceptions,22
txmac,hold_slack_ns,0.005895
txmac,max_delays_ns,0.8888
txmac,period_ns,0.8888
txmac,power_mw,72.3865
txmac,setup_slack_ns,0.021977
txmac,synth_cells,56324
txmac,timed_endpoints,46280
txmac,wire_length_um,540187
