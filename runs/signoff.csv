name,figure,value
tdmr_sova,bench_latency_cycles,24
tdmr_sova,bench_llr_bits_per_kcycle,2000
tdmr_sova,cell_area_um2,9016.43
tdmr_sova,core_area_um2,30314.7
tdmr_sova,die_area_um2,31933.7
tdmr_sova,excepted_endpoints,484
tdmr_sova,exceptions,12
tdmr_sova,hold_slack_ns,0.00944
tdmr_sova,max_delays_ns,13.052
tdmr_sova,period_ns,1.176
tdmr_sova,power_mw,53.2055
tdmr_sova,setup_slack_ns,0.006171
tdmr_sova,synth_cells,66263
tdmr_sova,timed_endpoints,25626
tdmr_sova,wire_length_um,507655
