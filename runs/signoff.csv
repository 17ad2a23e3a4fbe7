name,figure,value
acamar_cse,bench_cycles,5697
acamar_cse,bench_cycles_per_atom,18
acamar_cse,bench_idle_from_ns,2024.5
acamar_cse,bench_idle_to_ns,5024.5
acamar_cse,bench_overlap_cycles,4977
acamar_cse,bench_workload_from_ns,1831
acamar_cse,bench_workload_to_ns,7528
acamar_cse,cell_area_um2,7557.43
acamar_cse,core_area_um2,15318.7
acamar_cse,die_area_um2,16423
acamar_cse,excepted_endpoints,2214
acamar_cse,exceptions,11
acamar_cse,hold_slack_ns,0.005878
acamar_cse,max_delays_ns,3
acamar_cse,period_ns,1
acamar_cse,power_mw,83.0453
acamar_cse,setup_slack_ns,0.027997
acamar_cse,synth_cells,36829
acamar_cse,timed_endpoints,44581
acamar_cse,wire_length_um,302520
acamar_cse_1000mhz,bench_cycles,5697
acamar_cse_1000mhz,bench_cycles_per_atom,18
acamar_cse_1000mhz,bench_idle_from_ns,2024.5
acamar_cse_1000mhz,bench_idle_to_ns,5024.5
acamar_cse_1000mhz,bench_overlap_cycles,4977
acamar_cse_1000mhz,bench_range_mixed_cycles,5284
acamar_cse_1000mhz,bench_workload_from_ns,1831
acamar_cse_1000mhz,bench_workload_to_ns,7528
acamar_cse_1000mhz,cell_area_um2,8030.62
acamar_cse_1000mhz,core_area_um2,15318.7
acamar_cse_1000mhz,die_area_um2,16423
acamar_cse_1000mhz,excepted_endpoints,1969
acamar_cse_1000mhz,exceptions,11
acamar_cse_1000mhz,hold_slack_ns,0.004185
acamar_cse_1000mhz,max_delays_ns,3
acamar_cse_1000mhz,period_ns,1
acamar_cse_1000mhz,power_mw,84.7845
acamar_cse_1000mhz,setup_slack_ns,0.195109
acamar_cse_1000mhz,synth_cells,38027
acamar_cse_1000mhz,timed_endpoints,45436
acamar_cse_1000mhz,wire_length_um,306790
acamar_cse_1200mhz,bench_cycles,5697
acamar_cse_1200mhz,bench_cycles_per_atom,18
acamar_cse_1200mhz,bench_idle_from_ns,1961.3
acamar_cse_1200mhz,bench_idle_to_ns,4461.3
acamar_cse_1200mhz,bench_overlap_cycles,4977
acamar_cse_1200mhz,bench_range_mixed_cycles,5284
acamar_cse_1200mhz,bench_workload_from_ns,1800
acamar_cse_1200mhz,bench_workload_to_ns,6547.5
acamar_cse_1200mhz,cell_area_um2,8030.62
acamar_cse_1200mhz,core_area_um2,15318.7
acamar_cse_1200mhz,die_area_um2,16423
acamar_cse_1200mhz,excepted_endpoints,1973
acamar_cse_1200mhz,exceptions,13
acamar_cse_1200mhz,hold_slack_ns,0.004185
acamar_cse_1200mhz,max_delays_ns,2.833
acamar_cse_1200mhz,period_ns,0.833
acamar_cse_1200mhz,power_mw,101.465
acamar_cse_1200mhz,setup_slack_ns,0.028109
acamar_cse_1200mhz,synth_cells,38027
acamar_cse_1200mhz,timed_endpoints,45436
acamar_cse_1200mhz,wire_length_um,306790
acamar_cse_eco,bench_cycles,5697
acamar_cse_eco,bench_cycles_per_atom,18
acamar_cse_eco,bench_idle_from_ns,2024.5
acamar_cse_eco,bench_idle_to_ns,5024.5
acamar_cse_eco,bench_overlap_cycles,4977
acamar_cse_eco,bench_range_mixed_cycles,5284
acamar_cse_eco,bench_workload_from_ns,1831
acamar_cse_eco,bench_workload_to_ns,7528
acamar_cse_eco,cell_area_um2,7624.45
acamar_cse_eco,core_area_um2,15318.7
acamar_cse_eco,die_area_um2,16423
acamar_cse_eco,excepted_endpoints,2286
acamar_cse_eco,exceptions,11
acamar_cse_eco,hold_slack_ns,0.004973
acamar_cse_eco,max_delays_ns,3
acamar_cse_eco,period_ns,1
acamar_cse_eco,power_mw,83.1162
acamar_cse_eco,setup_slack_ns,0.028445
acamar_cse_eco,synth_cells,37165
acamar_cse_eco,timed_endpoints,44798
acamar_cse_eco,wire_length_um,307076
acamar_cse_metal,bench_cycles,5697
acamar_cse_metal,bench_cycles_per_atom,18
acamar_cse_metal,bench_idle_from_ns,2024.5
acamar_cse_metal,bench_idle_to_ns,5024.5
acamar_cse_metal,bench_overlap_cycles,4977
acamar_cse_metal,bench_range_mixed_cycles,5284
acamar_cse_metal,bench_workload_from_ns,1831
acamar_cse_metal,bench_workload_to_ns,7528
acamar_cse_metal,cell_area_um2,7685.99
acamar_cse_metal,core_area_um2,15318.7
acamar_cse_metal,die_area_um2,16423
acamar_cse_metal,excepted_endpoints,2286
acamar_cse_metal,exceptions,11
acamar_cse_metal,hold_slack_ns,0.003305
acamar_cse_metal,max_delays_ns,3
acamar_cse_metal,period_ns,1
acamar_cse_metal,power_mw,83.1564
acamar_cse_metal,setup_slack_ns,0.028522
acamar_cse_metal,synth_cells,37066
acamar_cse_metal,timed_endpoints,44864
acamar_cse_metal,wire_length_um,308386
acamar_cse_spares,bench_cycles,5697
acamar_cse_spares,bench_cycles_per_atom,18
acamar_cse_spares,bench_idle_from_ns,2024.5
acamar_cse_spares,bench_idle_to_ns,5024.5
acamar_cse_spares,bench_overlap_cycles,4977
acamar_cse_spares,bench_range_mixed_cycles,5284
acamar_cse_spares,bench_workload_from_ns,1831
acamar_cse_spares,bench_workload_to_ns,7528
acamar_cse_spares,cell_area_um2,7685.99
acamar_cse_spares,core_area_um2,15318.7
acamar_cse_spares,die_area_um2,16423
acamar_cse_spares,excepted_endpoints,2286
acamar_cse_spares,exceptions,11
acamar_cse_spares,hold_slack_ns,0.003305
acamar_cse_spares,max_delays_ns,3
acamar_cse_spares,period_ns,1
acamar_cse_spares,power_mw,83.1552
acamar_cse_spares,setup_slack_ns,0.028495
acamar_cse_spares,synth_cells,45821
acamar_cse_spares,timed_endpoints,44862
acamar_cse_spares,wire_length_um,308311
