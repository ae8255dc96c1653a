name,figure,value
ezhou_ldpc,bench_check_units,2
ezhou_ldpc,bench_idle_end_ns,11589
ezhou_ldpc,bench_idle_start_ns,2549
ezhou_ldpc,bench_iteration_cycles,3238
ezhou_ldpc,bench_partial_end_ns,168034
ezhou_ldpc,bench_partial_start_ns,2349
ezhou_ldpc,bench_workload_end_ns,35729
ezhou_ldpc,bench_workload_start_ns,2351
ezhou_ldpc,cell_area_um2,14874.6
ezhou_ldpc,core_area_um2,38601.6
ezhou_ldpc,die_area_um2,39612.4
ezhou_ldpc,excepted_endpoints,316
ezhou_ldpc,exceptions,13
ezhou_ldpc,hold_slack_ns,0.012182
ezhou_ldpc,max_delays_ns,0.889
ezhou_ldpc,period_ns,0.889
ezhou_ldpc,power_mw,81.5141
ezhou_ldpc,setup_slack_ns,0.05241
ezhou_ldpc,synth_cells,77331
ezhou_ldpc,timed_endpoints,114510
ezhou_ldpc,unit_iteration_cycles,6476
ezhou_ldpc,wire_length_um,693385
ezhou_ldpc_1250,bench_check_units,2
ezhou_ldpc_1250,bench_idle_end_ns,11589
ezhou_ldpc_1250,bench_idle_start_ns,2549
ezhou_ldpc_1250,bench_iteration_cycles,3238
ezhou_ldpc_1250,bench_partial_end_ns,151447
ezhou_ldpc_1250,bench_partial_start_ns,2349
ezhou_ldpc_1250,bench_workload_end_ns,32387
ezhou_ldpc_1250,bench_workload_start_ns,2350
ezhou_ldpc_1250,cell_area_um2,14978
ezhou_ldpc_1250,core_area_um2,38601.6
ezhou_ldpc_1250,die_area_um2,39612.4
ezhou_ldpc_1250,excepted_endpoints,316
ezhou_ldpc_1250,exceptions,13
ezhou_ldpc_1250,hold_slack_ns,0.012258
ezhou_ldpc_1250,max_delays_ns,0.8
ezhou_ldpc_1250,period_ns,0.8
ezhou_ldpc_1250,power_mw,87.5692
ezhou_ldpc_1250,setup_slack_ns,0.043757
ezhou_ldpc_1250,synth_cells,78197
ezhou_ldpc_1250,timed_endpoints,114510
ezhou_ldpc_1250,unit_iteration_cycles,6476
ezhou_ldpc_1250,wire_length_um,687723
ezhou_ldpc_1250_eco1,bench_check_units,2
ezhou_ldpc_1250_eco1,bench_idle_end_ns,11589
ezhou_ldpc_1250_eco1,bench_idle_start_ns,2549
ezhou_ldpc_1250_eco1,bench_iteration_cycles,3238
ezhou_ldpc_1250_eco1,bench_partial_end_ns,151447
ezhou_ldpc_1250_eco1,bench_partial_start_ns,2349
ezhou_ldpc_1250_eco1,bench_workload_end_ns,32387
ezhou_ldpc_1250_eco1,bench_workload_start_ns,2350
ezhou_ldpc_1250_eco1,cell_area_um2,14989.6
ezhou_ldpc_1250_eco1,core_area_um2,38601.6
ezhou_ldpc_1250_eco1,die_area_um2,39612.4
ezhou_ldpc_1250_eco1,excepted_endpoints,316
ezhou_ldpc_1250_eco1,exceptions,13
ezhou_ldpc_1250_eco1,hold_slack_ns,0.012258
ezhou_ldpc_1250_eco1,max_delays_ns,0.8
ezhou_ldpc_1250_eco1,period_ns,0.8
ezhou_ldpc_1250_eco1,power_mw,87.5946
ezhou_ldpc_1250_eco1,setup_slack_ns,0.044449
ezhou_ldpc_1250_eco1,synth_cells,77640
ezhou_ldpc_1250_eco1,timed_endpoints,114550
ezhou_ldpc_1250_eco1,unit_iteration_cycles,6476
ezhou_ldpc_1250_eco1,wire_length_um,690662
ezhou_ldpc_1250_eco2,bench_check_units,2
ezhou_ldpc_1250_eco2,bench_idle_end_ns,11589
ezhou_ldpc_1250_eco2,bench_idle_start_ns,2549
ezhou_ldpc_1250_eco2,bench_iteration_cycles,3238
ezhou_ldpc_1250_eco2,bench_partial_end_ns,151447
ezhou_ldpc_1250_eco2,bench_partial_start_ns,2349
ezhou_ldpc_1250_eco2,bench_workload_end_ns,32387
ezhou_ldpc_1250_eco2,bench_workload_start_ns,2350
ezhou_ldpc_1250_eco2,cell_area_um2,14989.6
ezhou_ldpc_1250_eco2,core_area_um2,38601.6
ezhou_ldpc_1250_eco2,die_area_um2,39612.4
ezhou_ldpc_1250_eco2,excepted_endpoints,316
ezhou_ldpc_1250_eco2,exceptions,13
ezhou_ldpc_1250_eco2,hold_slack_ns,0.012258
ezhou_ldpc_1250_eco2,max_delays_ns,0.8
ezhou_ldpc_1250_eco2,period_ns,0.8
ezhou_ldpc_1250_eco2,power_mw,87.4467
ezhou_ldpc_1250_eco2,setup_slack_ns,0.043399
ezhou_ldpc_1250_eco2,synth_cells,77640
ezhou_ldpc_1250_eco2,timed_endpoints,114550
ezhou_ldpc_1250_eco2,unit_iteration_cycles,6476
ezhou_ldpc_1250_eco2,wire_length_um,690662
ezhou_ldpc_1250_eco3,bench_check_units,2
ezhou_ldpc_1250_eco3,bench_idle_end_ns,11589
ezhou_ldpc_1250_eco3,bench_idle_start_ns,2549
ezhou_ldpc_1250_eco3,bench_iteration_cycles,3238
ezhou_ldpc_1250_eco3,bench_partial_end_ns,151447
ezhou_ldpc_1250_eco3,bench_partial_start_ns,2349
ezhou_ldpc_1250_eco3,bench_workload_end_ns,32387
ezhou_ldpc_1250_eco3,bench_workload_start_ns,2350
ezhou_ldpc_1250_eco3,cell_area_um2,14989.6
ezhou_ldpc_1250_eco3,core_area_um2,38601.6
ezhou_ldpc_1250_eco3,die_area_um2,39612.4
ezhou_ldpc_1250_eco3,excepted_endpoints,316
ezhou_ldpc_1250_eco3,exceptions,13
ezhou_ldpc_1250_eco3,hold_slack_ns,0.012281
ezhou_ldpc_1250_eco3,max_delays_ns,0.8
ezhou_ldpc_1250_eco3,period_ns,0.8
ezhou_ldpc_1250_eco3,power_mw,87.1313
ezhou_ldpc_1250_eco3,setup_slack_ns,0.043339
ezhou_ldpc_1250_eco3,synth_cells,77640
ezhou_ldpc_1250_eco3,timed_endpoints,114550
ezhou_ldpc_1250_eco3,unit_iteration_cycles,6476
ezhou_ldpc_1250_eco3,wire_length_um,690662
ezhou_ldpc_1250_eco4,bench_check_units,2
ezhou_ldpc_1250_eco4,bench_idle_end_ns,11589
ezhou_ldpc_1250_eco4,bench_idle_start_ns,2549
ezhou_ldpc_1250_eco4,bench_iteration_cycles,3238
ezhou_ldpc_1250_eco4,bench_partial_end_ns,151447
ezhou_ldpc_1250_eco4,bench_partial_start_ns,2349
ezhou_ldpc_1250_eco4,bench_workload_end_ns,32387
ezhou_ldpc_1250_eco4,bench_workload_start_ns,2350
ezhou_ldpc_1250_eco4,cell_area_um2,15203.4
ezhou_ldpc_1250_eco4,core_area_um2,38601.6
ezhou_ldpc_1250_eco4,die_area_um2,39612.4
ezhou_ldpc_1250_eco4,excepted_endpoints,241
ezhou_ldpc_1250_eco4,exceptions,11
ezhou_ldpc_1250_eco4,hold_slack_ns,0.012281
ezhou_ldpc_1250_eco4,max_delays_ns,0.8
ezhou_ldpc_1250_eco4,period_ns,0.8
ezhou_ldpc_1250_eco4,power_mw,87.1318
ezhou_ldpc_1250_eco4,setup_slack_ns,0.043336
ezhou_ldpc_1250_eco4,synth_cells,77640
ezhou_ldpc_1250_eco4,timed_endpoints,114550
ezhou_ldpc_1250_eco4,unit_iteration_cycles,6476
ezhou_ldpc_1250_eco4,wire_length_um,691770
ezhou_ldpc_1250_eco5,bench_check_units,2
ezhou_ldpc_1250_eco5,bench_idle_end_ns,11589
ezhou_ldpc_1250_eco5,bench_idle_start_ns,2549
ezhou_ldpc_1250_eco5,bench_iteration_cycles,3238
ezhou_ldpc_1250_eco5,bench_partial_end_ns,151447
ezhou_ldpc_1250_eco5,bench_partial_start_ns,2349
ezhou_ldpc_1250_eco5,bench_workload_end_ns,32387
ezhou_ldpc_1250_eco5,bench_workload_start_ns,2350
ezhou_ldpc_1250_eco5,cell_area_um2,15203.4
ezhou_ldpc_1250_eco5,core_area_um2,38601.6
ezhou_ldpc_1250_eco5,die_area_um2,39612.4
ezhou_ldpc_1250_eco5,excepted_endpoints,241
ezhou_ldpc_1250_eco5,exceptions,11
ezhou_ldpc_1250_eco5,hold_slack_ns,0.012281
ezhou_ldpc_1250_eco5,max_delays_ns,0.8
ezhou_ldpc_1250_eco5,period_ns,0.8
ezhou_ldpc_1250_eco5,power_mw,87.1318
ezhou_ldpc_1250_eco5,setup_slack_ns,0.043336
ezhou_ldpc_1250_eco5,synth_cells,77916
ezhou_ldpc_1250_eco5,timed_endpoints,114550
ezhou_ldpc_1250_eco5,unit_iteration_cycles,6476
ezhou_ldpc_1250_eco5,wire_length_um,691899
ezhou_ldpc_eco1,bench_check_units,2
ezhou_ldpc_eco1,bench_idle_end_ns,11589
ezhou_ldpc_eco1,bench_idle_start_ns,2549
ezhou_ldpc_eco1,bench_iteration_cycles,3238
ezhou_ldpc_eco1,bench_partial_end_ns,168034
ezhou_ldpc_eco1,bench_partial_start_ns,2349
ezhou_ldpc_eco1,bench_workload_end_ns,35729
ezhou_ldpc_eco1,bench_workload_start_ns,2351
ezhou_ldpc_eco1,cell_area_um2,14886.1
ezhou_ldpc_eco1,core_area_um2,38601.6
ezhou_ldpc_eco1,die_area_um2,39612.4
ezhou_ldpc_eco1,excepted_endpoints,316
ezhou_ldpc_eco1,exceptions,13
ezhou_ldpc_eco1,hold_slack_ns,0.012182
ezhou_ldpc_eco1,max_delays_ns,0.889
ezhou_ldpc_eco1,period_ns,0.889
ezhou_ldpc_eco1,power_mw,81.5339
ezhou_ldpc_eco1,setup_slack_ns,0.05241
ezhou_ldpc_eco1,synth_cells,77344
ezhou_ldpc_eco1,timed_endpoints,114550
ezhou_ldpc_eco1,unit_iteration_cycles,6476
ezhou_ldpc_eco1,wire_length_um,695936
ezhou_ldpc_eco2,bench_check_units,2
ezhou_ldpc_eco2,bench_idle_end_ns,11589
ezhou_ldpc_eco2,bench_idle_start_ns,2549
ezhou_ldpc_eco2,bench_iteration_cycles,3238
ezhou_ldpc_eco2,bench_partial_end_ns,168034
ezhou_ldpc_eco2,bench_partial_start_ns,2349
ezhou_ldpc_eco2,bench_workload_end_ns,35729
ezhou_ldpc_eco2,bench_workload_start_ns,2351
ezhou_ldpc_eco2,cell_area_um2,14886.1
ezhou_ldpc_eco2,core_area_um2,38601.6
ezhou_ldpc_eco2,die_area_um2,39612.4
ezhou_ldpc_eco2,excepted_endpoints,316
ezhou_ldpc_eco2,exceptions,13
ezhou_ldpc_eco2,hold_slack_ns,0.012385
ezhou_ldpc_eco2,max_delays_ns,0.889
ezhou_ldpc_eco2,period_ns,0.889
ezhou_ldpc_eco2,power_mw,81.4299
ezhou_ldpc_eco2,setup_slack_ns,0.052448
ezhou_ldpc_eco2,synth_cells,77344
ezhou_ldpc_eco2,timed_endpoints,114550
ezhou_ldpc_eco2,unit_iteration_cycles,6476
ezhou_ldpc_eco2,wire_length_um,695936
ezhou_ldpc_eco3,bench_check_units,2
ezhou_ldpc_eco3,bench_idle_end_ns,11589
ezhou_ldpc_eco3,bench_idle_start_ns,2549
ezhou_ldpc_eco3,bench_iteration_cycles,3238
ezhou_ldpc_eco3,bench_partial_end_ns,168034
ezhou_ldpc_eco3,bench_partial_start_ns,2349
ezhou_ldpc_eco3,bench_workload_end_ns,35729
ezhou_ldpc_eco3,bench_workload_start_ns,2351
ezhou_ldpc_eco3,cell_area_um2,14886.1
ezhou_ldpc_eco3,core_area_um2,38601.6
ezhou_ldpc_eco3,die_area_um2,39612.4
ezhou_ldpc_eco3,excepted_endpoints,316
ezhou_ldpc_eco3,exceptions,13
ezhou_ldpc_eco3,hold_slack_ns,0.012418
ezhou_ldpc_eco3,max_delays_ns,0.889
ezhou_ldpc_eco3,period_ns,0.889
ezhou_ldpc_eco3,power_mw,81.1659
ezhou_ldpc_eco3,setup_slack_ns,0.050879
ezhou_ldpc_eco3,synth_cells,77344
ezhou_ldpc_eco3,timed_endpoints,114550
ezhou_ldpc_eco3,unit_iteration_cycles,6476
ezhou_ldpc_eco3,wire_length_um,695936
ezhou_ldpc_eco4,bench_check_units,2
ezhou_ldpc_eco4,bench_idle_end_ns,11589
ezhou_ldpc_eco4,bench_idle_start_ns,2549
ezhou_ldpc_eco4,bench_iteration_cycles,3238
ezhou_ldpc_eco4,bench_partial_end_ns,168034
ezhou_ldpc_eco4,bench_partial_start_ns,2349
ezhou_ldpc_eco4,bench_workload_end_ns,35729
ezhou_ldpc_eco4,bench_workload_start_ns,2351
ezhou_ldpc_eco4,cell_area_um2,15109.5
ezhou_ldpc_eco4,core_area_um2,38601.6
ezhou_ldpc_eco4,die_area_um2,39612.4
ezhou_ldpc_eco4,excepted_endpoints,241
ezhou_ldpc_eco4,exceptions,11
ezhou_ldpc_eco4,hold_slack_ns,0.012418
ezhou_ldpc_eco4,max_delays_ns,0.889
ezhou_ldpc_eco4,period_ns,0.889
ezhou_ldpc_eco4,power_mw,81.1665
ezhou_ldpc_eco4,setup_slack_ns,0.050878
ezhou_ldpc_eco4,synth_cells,77344
ezhou_ldpc_eco4,timed_endpoints,114550
ezhou_ldpc_eco4,unit_iteration_cycles,6476
ezhou_ldpc_eco4,wire_length_um,697156
ezhou_ldpc_eco5,bench_check_units,2
ezhou_ldpc_eco5,bench_idle_end_ns,11589
ezhou_ldpc_eco5,bench_idle_start_ns,2549
ezhou_ldpc_eco5,bench_iteration_cycles,3238
ezhou_ldpc_eco5,bench_partial_end_ns,168034
ezhou_ldpc_eco5,bench_partial_start_ns,2349
ezhou_ldpc_eco5,bench_workload_end_ns,35729
ezhou_ldpc_eco5,bench_workload_start_ns,2351
ezhou_ldpc_eco5,cell_area_um2,15109.5
ezhou_ldpc_eco5,core_area_um2,38601.6
ezhou_ldpc_eco5,die_area_um2,39612.4
ezhou_ldpc_eco5,excepted_endpoints,241
ezhou_ldpc_eco5,exceptions,11
ezhou_ldpc_eco5,hold_slack_ns,0.012418
ezhou_ldpc_eco5,max_delays_ns,0.889
ezhou_ldpc_eco5,period_ns,0.889
ezhou_ldpc_eco5,power_mw,81.1665
ezhou_ldpc_eco5,setup_slack_ns,0.050878
ezhou_ldpc_eco5,synth_cells,77798
ezhou_ldpc_eco5,timed_endpoints,114550
ezhou_ldpc_eco5,unit_iteration_cycles,6476
ezhou_ldpc_eco5,wire_length_um,697202
