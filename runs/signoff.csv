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
mtf_refit_3lane,bench_cycles,4004
mtf_refit_3lane,bench_refits_per_kcycle,750
mtf_refit_3lane,cell_area_um2,11802.9
mtf_refit_3lane,core_area_um2,30609.1
mtf_refit_3lane,die_area_um2,31380.2
mtf_refit_3lane,excepted_endpoints,0
mtf_refit_3lane,exceptions,2
mtf_refit_3lane,hold_slack_ns,0.010657
mtf_refit_3lane,period_ns,1
mtf_refit_3lane,power_mw,70.0512
mtf_refit_3lane,setup_slack_ns,0.063891
mtf_refit_3lane,synth_cells,55928
mtf_refit_3lane,timed_endpoints,63772
mtf_refit_3lane,wire_length_um,513753
mtf_refit_b0,bench_cycles,4004
mtf_refit_b0,bench_refits_per_kcycle,500
mtf_refit_b0,cell_area_um2,9093.04
mtf_refit_b0,core_area_um2,27650.1
mtf_refit_b0,die_area_um2,28383.4
mtf_refit_b0,excepted_endpoints,0
mtf_refit_b0,exceptions,2
mtf_refit_b0,hold_slack_ns,0.006907
mtf_refit_b0,logic_power_mw,27.5498
mtf_refit_b0,period_ns,1
mtf_refit_b0,power_mw,75.6633
mtf_refit_b0,setup_slack_ns,0.040429
mtf_refit_b0,synth_cells,48083
mtf_refit_b0,timed_endpoints,53906
mtf_refit_b0,wire_length_um,419701
mtf_refit_eco,bench_cycles,4004
mtf_refit_eco,bench_refits_per_kcycle,500
mtf_refit_eco,cell_area_um2,9728.39
mtf_refit_eco,core_area_um2,27650.1
mtf_refit_eco,die_area_um2,28383.4
mtf_refit_eco,excepted_endpoints,0
mtf_refit_eco,exceptions,2
mtf_refit_eco,hold_slack_ns,0.012787
mtf_refit_eco,period_ns,1
mtf_refit_eco,power_mw,66.7197
mtf_refit_eco,setup_slack_ns,0.055252
mtf_refit_eco,synth_cells,45686
mtf_refit_eco,timed_endpoints,53808
mtf_refit_eco,wire_length_um,435358
mtf_refit_metal,bench_cycles,4004
mtf_refit_metal,bench_refits_per_kcycle,500
mtf_refit_metal,cell_area_um2,9838.51
mtf_refit_metal,core_area_um2,27650.1
mtf_refit_metal,die_area_um2,28383.4
mtf_refit_metal,excepted_endpoints,0
mtf_refit_metal,exceptions,2
mtf_refit_metal,hold_slack_ns,0.012853
mtf_refit_metal,period_ns,1
mtf_refit_metal,power_mw,66.732
mtf_refit_metal,setup_slack_ns,0.053798
mtf_refit_metal,synth_cells,45710
mtf_refit_metal,timed_endpoints,53808
mtf_refit_metal,wire_length_um,436724
mtf_refit_spare,bench_cycles,4004
mtf_refit_spare,bench_refits_per_kcycle,500
mtf_refit_spare,cell_area_um2,9838.51
mtf_refit_spare,core_area_um2,27650.1
mtf_refit_spare,die_area_um2,28383.4
mtf_refit_spare,excepted_endpoints,0
mtf_refit_spare,exceptions,2
mtf_refit_spare,hold_slack_ns,0.012787
mtf_refit_spare,period_ns,1
mtf_refit_spare,power_mw,66.7288
mtf_refit_spare,setup_slack_ns,0.055251
mtf_refit_spare,synth_cells,45686
mtf_refit_spare,timed_endpoints,53808
mtf_refit_spare,wire_length_um,435980
