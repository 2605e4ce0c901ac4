name,figure,value
rx_port,bench_bypass_latency_cycles,17
rx_port,bench_corr_gate_on_pct_port0,2.71
rx_port,bench_corr_gate_on_pct_port1,2.71
rx_port,bench_corr_gate_on_pct_port2,2.71
rx_port,bench_corr_gate_on_pct_port3,2.71
rx_port,bench_corrected_latency_cycles,94
rx_port,bench_cycles,36162
rx_port,bench_port_flits_per_kcycle,347
rx_port,bench_retry_gate_on_pct_port0,34.69
rx_port,bench_retry_gate_on_pct_port1,34.69
rx_port,bench_retry_gate_on_pct_port2,34.7
rx_port,bench_retry_gate_on_pct_port3,34.69
rx_port,bench_root_gate_on_pct_port0,100
rx_port,bench_root_gate_on_pct_port1,100
rx_port,bench_root_gate_on_pct_port2,100
rx_port,bench_root_gate_on_pct_port3,100
rx_port,bench_window_end_ns,10414
rx_port,bench_window_start_ns,2414
rx_port,cell_area_um2,9494.38
rx_port,core_area_um2,19712.2
rx_port,die_area_um2,20943.9
rx_port,excepted_endpoints,200
rx_port,exceptions,14
rx_port,hold_slack_ns,0.002604
rx_port,max_delays_ns,0.888889
rx_port,period_ns,0.888889
rx_port,power_mw,80.1404
rx_port,setup_slack_ns,0.034348
rx_port,synth_cells,60381
rx_port,timed_endpoints,35232
rx_port,wire_length_um,406985
