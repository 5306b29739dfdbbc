name,figure,value
crocus_dre,bench_clk_core_min_high_ns,4.255
crocus_dre,bench_clk_core_min_low_ns,4.255
crocus_dre,bench_drain_latency_cycles,7
crocus_dre,bench_sector_cycles,224
crocus_dre,bench_switch_after_reset_from_hold_req_max_ns,119.999
crocus_dre,bench_switch_after_reset_max_ns,114.005
crocus_dre,bench_switch_after_reset_min_ns,101.43
crocus_dre,bench_switch_bounce_gap_max_ns,64.12
crocus_dre,bench_switch_gap_to_full_min_ns,17.24
crocus_dre,bench_switch_gap_to_hold_min_ns,40.745
crocus_dre,bench_switch_max_ns,79.902
crocus_dre,cell_area_um2,822885
crocus_dre,core_area_um2,3.45317e+06
crocus_dre,die_area_um2,3.53894e+06
crocus_dre,excepted_endpoints,108
crocus_dre,exceptions,11
crocus_dre,hold_slack_ns,0.036962
crocus_dre,max_delays_ns,4
crocus_dre,period_ns,8.51
crocus_dre,power_mw,142.549
crocus_dre,setup_slack_ns,0.271262
crocus_dre,synth_cells,42010
crocus_dre,timed_endpoints,61578
crocus_dre,wire_length_um,3.16375e+06
