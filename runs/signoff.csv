name,figure,value
ranchi_mta,bench_cycles,37545
ranchi_mta,bench_double_cut_frames,5
ranchi_mta,bench_fill_window_end_ns,35446
ranchi_mta,bench_fill_window_start_ns,11446
ranchi_mta,bench_reset_cut_frames,5
ranchi_mta,bench_restart_resume_ns,6645
ranchi_mta,bench_rx_fill_pct,78.126
ranchi_mta,bench_tx_fill_pct,78.125
ranchi_mta,block_power_mw,17.8198
ranchi_mta,cell_area_um2,8773.25
ranchi_mta,core_area_um2,65960
ranchi_mta,die_area_um2,68207.2
ranchi_mta,excepted_endpoints,8066
ranchi_mta,exceptions,36
ranchi_mta,hold_slack_ns,0.00816
ranchi_mta,max_delays_ns,2.28
ranchi_mta,period_ns,1
ranchi_mta,power_mw,66.228
ranchi_mta,setup_slack_ns,0.101994
ranchi_mta,synth_cells,34931
ranchi_mta,timed_endpoints,98471
ranchi_mta,wire_length_um,564377
ranchi_mta-eco1,bench_cycles,37775
ranchi_mta-eco1,bench_double_cut_frames,5
ranchi_mta-eco1,bench_fill_window_end_ns,35376
ranchi_mta-eco1,bench_fill_window_start_ns,11376
ranchi_mta-eco1,bench_reset_cut_frames,5
ranchi_mta-eco1,bench_restart_resume_ns,6648
ranchi_mta-eco1,bench_rx_fill_pct,78.126
ranchi_mta-eco1,bench_tx_fill_pct,78.125
ranchi_mta-eco1,block_power_mw,17.723
ranchi_mta-eco1,cell_area_um2,8530.04
ranchi_mta-eco1,core_area_um2,65960
ranchi_mta-eco1,die_area_um2,68207.2
ranchi_mta-eco1,excepted_endpoints,8590
ranchi_mta-eco1,exceptions,36
ranchi_mta-eco1,hold_slack_ns,0.006941
ranchi_mta-eco1,max_delays_ns,2.28
ranchi_mta-eco1,period_ns,1
ranchi_mta-eco1,power_mw,66.1518
ranchi_mta-eco1,setup_slack_ns,0.098708
ranchi_mta-eco1,synth_cells,33807
ranchi_mta-eco1,timed_endpoints,97879
ranchi_mta-eco1,wire_length_um,585931
