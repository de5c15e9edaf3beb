name,figure,value
pqe_engine,bench_cycles,22960
pqe_engine,bench_idle_end_ns,23581
pqe_engine,bench_idle_start_ns,23181
pqe_engine,bench_lookup_cycles_max,7
pqe_engine,bench_lookup_cycles_min,7
pqe_engine,bench_probes_per_kcycle,5178
pqe_engine,bench_search_probes_per_kcycle,3324
pqe_engine,bench_workload_start_ns,186
pqe_engine,cell_area_um2,4662.01
pqe_engine,core_area_um2,205487
pqe_engine,die_area_um2,209574
pqe_engine,excepted_endpoints,568
pqe_engine,exceptions,18
pqe_engine,hold_slack_ns,0.012443
pqe_engine,lookup_cycles_spread,0
pqe_engine,max_delays_ns,1
pqe_engine,period_ns,1
pqe_engine,power_mw,340.277
pqe_engine,setup_slack_ns,0.03403
pqe_engine,synth_cells,24004
pqe_engine,timed_endpoints,24588
pqe_engine,wire_length_um,387527
pqe_slice,bench_cycles,22960
pqe_slice,bench_idle_end_ns,23581
pqe_slice,bench_idle_start_ns,23181
pqe_slice,bench_lookup_cycles_max,7
pqe_slice,bench_lookup_cycles_min,7
pqe_slice,bench_probes_per_kcycle,5178
pqe_slice,bench_search_probes_per_kcycle,3324
pqe_slice,bench_workload_start_ns,186
pqe_slice,cell_area_um2,3541.35
pqe_slice,core_area_um2,19399.6
pqe_slice,die_area_um2,20318.7
pqe_slice,excepted_endpoints,0
pqe_slice,exceptions,4
pqe_slice,hold_slack_ns,0.004848
pqe_slice,period_ns,1
pqe_slice,power_mw,41.4589
pqe_slice,setup_slack_ns,0.01194
pqe_slice,synth_cells,20495
pqe_slice,timed_endpoints,18426
pqe_slice,wire_length_um,191634
