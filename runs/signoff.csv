name,figure,value
ezhou_ldpc,bench_check_units,2
ezhou_ldpc,bench_idle_end_ns,11589
ezhou_ldpc,bench_idle_start_ns,2549
ezhou_ldpc,bench_iteration_cycles,3238
ezhou_ldpc,bench_partial_end_ns,168034
ezhou_ldpc,bench_partial_start_ns,2349
ezhou_ldpc,bench_workload_end_ns,35729
ezhou_ldpc,bench_workload_start_ns,2351
ezhou_ldpc,cell_area_um2,15523.1
ezhou_ldpc,core_area_um2,38601.6
ezhou_ldpc,die_area_um2,39612.4
ezhou_ldpc,excepted_endpoints,316
ezhou_ldpc,exceptions,14
ezhou_ldpc,hold_slack_ns,0.010905
ezhou_ldpc,max_delays_ns,0.889
ezhou_ldpc,period_ns,0.889
ezhou_ldpc,power_mw,82.0822
ezhou_ldpc,setup_slack_ns,0.043122
ezhou_ldpc,synth_cells,77331
ezhou_ldpc,timed_endpoints,91908
ezhou_ldpc,unit_iteration_cycles,6476
ezhou_ldpc,wire_length_um,695567
