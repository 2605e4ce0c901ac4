name,figure,value
ananke_pcs,bench_bypass_latency_cycles,17
ananke_pcs,bench_corr_gate_on_pct_port0,2.71
ananke_pcs,bench_corr_gate_on_pct_port1,2.71
ananke_pcs,bench_corr_gate_on_pct_port2,2.71
ananke_pcs,bench_corr_gate_on_pct_port3,2.71
ananke_pcs,bench_corrected_latency_cycles,94
ananke_pcs,bench_cycles,36161
ananke_pcs,bench_port_flits_per_kcycle,347
ananke_pcs,bench_retry_gate_on_pct_port0,34.69
ananke_pcs,bench_retry_gate_on_pct_port1,34.68
ananke_pcs,bench_retry_gate_on_pct_port2,34.69
ananke_pcs,bench_retry_gate_on_pct_port3,34.69
ananke_pcs,bench_root_gate_on_pct_port0,100
ananke_pcs,bench_root_gate_on_pct_port1,100
ananke_pcs,bench_root_gate_on_pct_port2,100
ananke_pcs,bench_root_gate_on_pct_port3,100
ananke_pcs,bench_window_end_ns,10413
ananke_pcs,bench_window_start_ns,2413
ananke_pcs,cell_area_um2,9276.7
ananke_pcs,core_area_um2,152845
ananke_pcs,die_area_um2,156466
ananke_pcs,excepted_endpoints,146
ananke_pcs,exceptions,12
ananke_pcs,hold_slack_ns,0.009375
ananke_pcs,max_delays_ns,0.888889
ananke_pcs,multicycles,3
ananke_pcs,period_ns,0.888889
ananke_pcs,power_mw,390.992
ananke_pcs,setup_slack_ns,0.000235
ananke_pcs,synth_cells,37328
ananke_pcs,timed_endpoints,42600
ananke_pcs,wire_length_um,990957
rx_port,bench_bypass_latency_cycles,17
rx_port,bench_corr_gate_on_pct_port0,2.71
rx_port,bench_corr_gate_on_pct_port1,2.71
rx_port,bench_corr_gate_on_pct_port2,2.71
rx_port,bench_corr_gate_on_pct_port3,2.71
rx_port,bench_corrected_latency_cycles,94
rx_port,bench_cycles,36161
rx_port,bench_port_flits_per_kcycle,347
rx_port,bench_retry_gate_on_pct_port0,34.69
rx_port,bench_retry_gate_on_pct_port1,34.68
rx_port,bench_retry_gate_on_pct_port2,34.69
rx_port,bench_retry_gate_on_pct_port3,34.69
rx_port,bench_root_gate_on_pct_port0,100
rx_port,bench_root_gate_on_pct_port1,100
rx_port,bench_root_gate_on_pct_port2,100
rx_port,bench_root_gate_on_pct_port3,100
rx_port,bench_window_end_ns,10413
rx_port,bench_window_start_ns,2413
rx_port,cell_area_um2,9558.34
rx_port,core_area_um2,20435.3
rx_port,die_area_um2,21695
rx_port,excepted_endpoints,200
rx_port,exceptions,14
rx_port,hold_slack_ns,0.015378
rx_port,max_delays_ns,0.888889
rx_port,period_ns,0.888889
rx_port,power_mw,80.1173
rx_port,setup_slack_ns,0.016931
rx_port,synth_cells,59924
rx_port,timed_endpoints,35320
rx_port,wire_length_um,401454
