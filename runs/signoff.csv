name,figure,value
rse_cluster,bench_beat_fifo_peak,9
rse_cluster,bench_bm25_interval_cycles,4
rse_cluster,bench_stage_interval_cycles,48
rse_cluster,bench_workload_end_ns,16919.9
rse_cluster,bench_workload_start_ns,9030.9
rse_cluster,cell_area_um2,8554.77
rse_cluster,core_area_um2,100414
rse_cluster,die_area_um2,106010
rse_cluster,excepted_endpoints,2472
rse_cluster,exceptions,7
rse_cluster,hold_slack_ns,0.004645
rse_cluster,max_delays_ns,0.8889
rse_cluster,period_ns,0.8889
rse_cluster,power_mw,455.983
rse_cluster,setup_slack_ns,0.010255
rse_cluster,synth_cells,43424
rse_cluster,timed_endpoints,47242
rse_cluster,wire_length_um,467126
rse_forest,bench_beat_fifo_peak,9
rse_forest,bench_bm25_interval_cycles,4
rse_forest,bench_stage_interval_cycles,48
rse_forest,bench_workload_end_ns,16919.9
rse_forest,bench_workload_start_ns,9030.9
rse_forest,cell_area_um2,3344.91
rse_forest,core_area_um2,16510
rse_forest,die_area_um2,17662.2
rse_forest,excepted_endpoints,0
rse_forest,exceptions,1
rse_forest,hold_slack_ns,0.008151
rse_forest,period_ns,0.8889
rse_forest,power_mw,104.548
rse_forest,setup_slack_ns,0.010786
rse_forest,synth_cells,25076
rse_forest,timed_endpoints,18597
rse_forest,wire_length_um,198661
