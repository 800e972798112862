name,figure,value
tdmr_sova,bench_latency_cycles,24
tdmr_sova,bench_llr_bits_per_kcycle,2000
tdmr_sova,bench_start_idle_edges,5
tdmr_sova,cell_area_um2,9285.36
tdmr_sova,core_area_um2,29522.2
tdmr_sova,die_area_um2,31120.1
tdmr_sova,excepted_endpoints,468
tdmr_sova,exceptions,12
tdmr_sova,hold_slack_ns,0.006907
tdmr_sova,max_delays_ns,13.052
tdmr_sova,period_ns,1.176
tdmr_sova,power_mw,52.886
tdmr_sova,setup_slack_ns,0.028838
tdmr_sova,synth_cells,64052
tdmr_sova,timed_endpoints,30500
tdmr_sova,wire_length_um,508587
