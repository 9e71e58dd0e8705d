name,figure,value
txmac,bench_latency_cycles,7
txmac,bench_line_rate_gbps,403.91
txmac,cell_area_um2,9388.09
txmac,core_area_um2,24253.7
txmac,die_area_um2,25985.5
txmac,excepted_endpoints,504
txmac,exceptions,22
txmac,hold_slack_ns,0.002991
txmac,max_delays_ns,0.8888
txmac,period_ns,0.8888
txmac,power_mw,71.3214
txmac,setup_slack_ns,0.016674
txmac,synth_cells,56896
txmac,timed_endpoints,48402
txmac,wire_length_um,544721
txmac_1g25,bench_latency_cycles,7
txmac_1g25,bench_line_rate_gbps,404.31
txmac_1g25,cell_area_um2,8919.52
txmac_1g25,core_area_um2,24041.4
txmac_1g25,die_area_um2,25765.8
txmac_1g25,excepted_endpoints,504
txmac_1g25,exceptions,22
txmac_1g25,hold_slack_ns,0.003454
txmac_1g25,max_delays_ns,0.8
txmac_1g25,period_ns,0.8
txmac_1g25,power_mw,75.4854
txmac_1g25,setup_slack_ns,0.012184
txmac_1g25,synth_cells,52175
txmac_1g25,timed_endpoints,47546
txmac_1g25,wire_length_um,523126
txmac_b0,bench_latency_cycles,7
txmac_b0,bench_line_rate_gbps,403.89
txmac_b0,cell_area_um2,9388.09
txmac_b0,core_area_um2,24253.7
txmac_b0,die_area_um2,25985.5
txmac_b0,excepted_endpoints,504
txmac_b0,exceptions,22
txmac_b0,hold_slack_ns,0.003069
txmac_b0,max_delays_ns,0.8888
txmac_b0,period_ns,0.8888
txmac_b0,power_mw,71.2277
txmac_b0,setup_slack_ns,0.016592
txmac_b0,synth_cells,56913
txmac_b0,timed_endpoints,48416
txmac_b0,wire_length_um,545167
