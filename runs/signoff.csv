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
txmac_b0,bench_latency_cycles,7
txmac_b0,bench_line_rate_gbps,403.89
txmac_b0,cell_area_um2,9550.91
txmac_b0,core_area_um2,24041.4
txmac_b0,die_area_um2,25765.8
txmac_b0,excepted_endpoints,504
txmac_b0,exceptions,22
txmac_b0,hold_slack_ns,0.00579
txmac_b0,max_delays_ns,0.8888
txmac_b0,period_ns,0.8888
txmac_b0,power_mw,72.2825
txmac_b0,setup_slack_ns,0.021947
txmac_b0,synth_cells,56341
txmac_b0,timed_endpoints,46294
txmac_b0,wire_length_um,540841
