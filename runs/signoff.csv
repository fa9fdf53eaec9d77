name,figure,value
ranchi_mta,bench_cycles,37775
ranchi_mta,bench_fill_window_end_ns,35376
ranchi_mta,bench_fill_window_start_ns,11376
ranchi_mta,bench_restart_resume_ns,6648
ranchi_mta,bench_rx_fill_pct,78.126
ranchi_mta,bench_tx_fill_pct,78.125
ranchi_mta,cell_area_um2,9125.07
ranchi_mta,core_area_um2,66569.1
ranchi_mta,die_area_um2,68826.6
ranchi_mta,excepted_endpoints,12702
ranchi_mta,exceptions,36
ranchi_mta,hold_slack_ns,0.006722
ranchi_mta,max_delays_ns,2.28
ranchi_mta,period_ns,1
ranchi_mta,power_mw,78.0785
ranchi_mta,setup_slack_ns,0.081051
ranchi_mta,synth_cells,39037
ranchi_mta,timed_endpoints,96538
ranchi_mta,wire_length_um,593358
