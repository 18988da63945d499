name,figure,value
mtf_refit,bench_cycles,4004
mtf_refit,bench_refits_per_kcycle,500
mtf_refit,cell_area_um2,9715.49
mtf_refit,core_area_um2,27650.1
mtf_refit,die_area_um2,28383.4
mtf_refit,excepted_endpoints,0
mtf_refit,exceptions,2
mtf_refit,hold_slack_ns,0.011595
mtf_refit,period_ns,1
mtf_refit,power_mw,66.6834
mtf_refit,setup_slack_ns,0.055434
mtf_refit,synth_cells,45643
mtf_refit,timed_endpoints,53744
mtf_refit,wire_length_um,432144
