name,figure,value
crocus_dre,bench_clk_core_min_high_ns,4.255
crocus_dre,bench_clk_core_min_low_ns,4.255
crocus_dre,bench_drain_latency_cycles,7
crocus_dre,bench_sector_cycles,224
crocus_dre,bench_switch_after_reset_from_hold_req_max_ns,119.999
crocus_dre,bench_switch_after_reset_max_ns,103.175
crocus_dre,bench_switch_after_reset_min_ns,105.774
crocus_dre,bench_switch_gap_to_full_min_ns,17.31
crocus_dre,bench_switch_gap_to_hold_min_ns,40.475
crocus_dre,bench_switch_max_ns,80
crocus_dre,cell_area_um2,822600
crocus_dre,core_area_um2,3.45317e+06
crocus_dre,die_area_um2,3.53894e+06
crocus_dre,excepted_endpoints,120
crocus_dre,exceptions,11
crocus_dre,hold_slack_ns,0.035587
crocus_dre,max_delays_ns,4
crocus_dre,period_ns,8.51
crocus_dre,power_mw,142.644
crocus_dre,setup_slack_ns,0.228092
crocus_dre,synth_cells,41921
crocus_dre,timed_endpoints,61584
crocus_dre,wire_length_um,3.15505e+06
