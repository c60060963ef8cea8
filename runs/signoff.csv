name,figure,value
pme_cluster,bench_cycles,17151
pme_cluster,bench_dense_records_per_cycle,1.97
pme_cluster,bench_dense_records_per_cycle_window_cycles,1783
pme_cluster,bench_jumbo_bytes_per_cycle,0.98
pme_cluster,bench_jumbo_bytes_per_cycle_window_cycles,5097
pme_cluster,bench_large_bytes_per_cycle,10.21
pme_cluster,bench_large_bytes_per_cycle_window_cycles,4406
pme_cluster,bench_measure_end_ns,16478.4
pme_cluster,bench_measure_start_ns,11699.9
pme_cluster,bench_midtuple_bytes_per_cycle,6.45
pme_cluster,bench_midtuple_bytes_per_cycle_window_cycles,2917
pme_cluster,bench_peak_bytes_per_cycle,15.08
pme_cluster,bench_peak_bytes_per_cycle_window_cycles,4301
pme_cluster,bench_retry_bytes_per_cycle,7.82
pme_cluster,bench_retry_bytes_per_cycle_window_cycles,6521
pme_cluster,cell_area_um2,11809.8
pme_cluster,core_area_um2,33279.3
pme_cluster,die_area_um2,115412
pme_cluster,excepted_endpoints,216
pme_cluster,exceptions,9
pme_cluster,hold_slack_ns,0.013751
pme_cluster,max_delays_ns,1.111
pme_cluster,period_ns,1.111
pme_cluster,power_mw,191.773
pme_cluster,setup_slack_ns,0.118943
pme_cluster,synth_cells,63306
pme_cluster,timed_endpoints,104386
pme_cluster,wire_length_um,799713
pme_cluster_v2,bench_cycles,17151
pme_cluster_v2,bench_dense_records_per_cycle,1.97
pme_cluster_v2,bench_dense_records_per_cycle_window_cycles,1783
pme_cluster_v2,bench_jumbo_bytes_per_cycle,0.98
pme_cluster_v2,bench_jumbo_bytes_per_cycle_window_cycles,5097
pme_cluster_v2,bench_large_bytes_per_cycle,10.21
pme_cluster_v2,bench_large_bytes_per_cycle_window_cycles,4406
pme_cluster_v2,bench_measure_end_ns,16478.4
pme_cluster_v2,bench_measure_start_ns,11699.9
pme_cluster_v2,bench_midtuple_bytes_per_cycle,6.45
pme_cluster_v2,bench_midtuple_bytes_per_cycle_window_cycles,2917
pme_cluster_v2,bench_peak_bytes_per_cycle,15.08
pme_cluster_v2,bench_peak_bytes_per_cycle_window_cycles,4301
pme_cluster_v2,bench_retry_bytes_per_cycle,7.82
pme_cluster_v2,bench_retry_bytes_per_cycle_window_cycles,6521
pme_cluster_v2,cell_area_um2,11605.4
pme_cluster_v2,core_area_um2,33279.3
pme_cluster_v2,die_area_um2,115412
pme_cluster_v2,excepted_endpoints,216
pme_cluster_v2,exceptions,9
pme_cluster_v2,hold_slack_ns,0.008787
pme_cluster_v2,max_delays_ns,1.111
pme_cluster_v2,period_ns,1.111
pme_cluster_v2,power_mw,191.908
pme_cluster_v2,setup_slack_ns,0.099118
pme_cluster_v2,synth_cells,63024
pme_cluster_v2,timed_endpoints,104392
pme_cluster_v2,wire_length_um,788550
pme_lane,bench_cycles,11731
pme_lane,bench_lane_bytes_per_cycle,3.87
pme_lane,bench_lane_bytes_per_cycle_window_cycles,3487
pme_lane,bench_lane_dense_records_per_cycle,0.52
pme_lane,bench_lane_dense_records_per_cycle_window_cycles,1696
pme_lane,bench_lane_midtuple_bytes_per_cycle,3.22
pme_lane,bench_lane_midtuple_bytes_per_cycle_window_cycles,1613
pme_lane,bench_lane_retry_bytes_per_cycle,1.91
pme_lane,bench_lane_retry_bytes_per_cycle_window_cycles,3312
pme_lane,cell_area_um2,4333.77
pme_lane,core_area_um2,19378.3
pme_lane,die_area_um2,19985.2
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.011123
pme_lane,period_ns,1.111
pme_lane,power_mw,34.7605
pme_lane,setup_slack_ns,0.070894
pme_lane,synth_cells,23648
pme_lane,timed_endpoints,25106
pme_lane,wire_length_um,228565
