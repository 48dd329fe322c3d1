name,figure,value
ludlow_dpd,bench_carrier_latency_cycles,12
ludlow_dpd,bench_engine_cycles_per_sample,7
ludlow_dpd,bench_forward_samples_per_cycle,1
ludlow_dpd,bench_memory_depth,2
ludlow_dpd,bench_peaking_latency_cycles,12
ludlow_dpd,bench_workload_end_ns,132981
ludlow_dpd,bench_workload_start_ns,44341.8
ludlow_dpd,cell_area_um2,7657.15
ludlow_dpd,core_area_um2,26958.4
ludlow_dpd,die_area_um2,29002
ludlow_dpd,engine_cycle_margin,0
ludlow_dpd,excepted_endpoints,0
ludlow_dpd,exceptions,2
ludlow_dpd,hold_slack_ns,0.007657
ludlow_dpd,output_latency_difference,0
ludlow_dpd,period_ns,0.8138
ludlow_dpd,power_mw,62.1552
ludlow_dpd,setup_slack_ns,0.011418
ludlow_dpd,standard_cell_power_mw,24.2372
ludlow_dpd,synth_cells,47298
ludlow_dpd,timed_endpoints,25362
ludlow_dpd,wire_length_um,406170
ludlow_dpd_eco1,bench_carrier_latency_cycles,12
ludlow_dpd_eco1,bench_engine_cycles_per_sample,7
ludlow_dpd_eco1,bench_forward_samples_per_cycle,1
ludlow_dpd_eco1,bench_memory_depth,2
ludlow_dpd_eco1,bench_peaking_latency_cycles,12
ludlow_dpd_eco1,bench_workload_end_ns,132981
ludlow_dpd_eco1,bench_workload_start_ns,44341.8
ludlow_dpd_eco1,cell_area_um2,7708.96
ludlow_dpd_eco1,core_area_um2,26958.4
ludlow_dpd_eco1,die_area_um2,29002
ludlow_dpd_eco1,engine_cycle_margin,0
ludlow_dpd_eco1,excepted_endpoints,0
ludlow_dpd_eco1,exceptions,2
ludlow_dpd_eco1,hold_slack_ns,0.007338
ludlow_dpd_eco1,output_latency_difference,0
ludlow_dpd_eco1,period_ns,0.8138
ludlow_dpd_eco1,power_mw,62.5582
ludlow_dpd_eco1,setup_slack_ns,0.010443
ludlow_dpd_eco1,standard_cell_power_mw,24.6282
ludlow_dpd_eco1,synth_cells,47296
ludlow_dpd_eco1,timed_endpoints,25362
ludlow_dpd_eco1,wire_length_um,418947
ludlow_dpd_fast,bench_carrier_latency_cycles,12
ludlow_dpd_fast,bench_engine_cycles_per_sample,7
ludlow_dpd_fast,bench_forward_samples_per_cycle,1
ludlow_dpd_fast,bench_memory_depth,2
ludlow_dpd_fast,bench_peaking_latency_cycles,12
ludlow_dpd_fast,bench_workload_end_ns,120892
ludlow_dpd_fast,bench_workload_start_ns,40310.8
ludlow_dpd_fast,cell_area_um2,8054.6
ludlow_dpd_fast,core_area_um2,26958.4
ludlow_dpd_fast,die_area_um2,29002
ludlow_dpd_fast,engine_cycle_margin,0
ludlow_dpd_fast,excepted_endpoints,0
ludlow_dpd_fast,exceptions,2
ludlow_dpd_fast,hold_slack_ns,0.007468
ludlow_dpd_fast,output_latency_difference,0
ludlow_dpd_fast,period_ns,0.7398
ludlow_dpd_fast,power_mw,68.5095
ludlow_dpd_fast,setup_slack_ns,0.015154
ludlow_dpd_fast,standard_cell_power_mw,28.5704
ludlow_dpd_fast,synth_cells,47298
ludlow_dpd_fast,timed_endpoints,25360
ludlow_dpd_fast,wire_length_um,409560
