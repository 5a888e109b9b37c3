name,figure,value
tgs,bench_claim_latency_cycles,17
tgs,bench_cluster_detection_interval_cycles,1.322
tgs,bench_detection_interval_cycles,1
tgs,bench_frame_done_latency_cycles,282
tgs,bench_gate_lanes,12
tgs,cell_area_um2,1.75808e+06
tgs,core_area_um2,6.69393e+06
tgs,die_area_um2,7.13175e+06
tgs,excepted_endpoints,37747
tgs,exceptions,8
tgs,hold_slack_ns,0.066417
tgs,lane_scaled_detection_interval,12
tgs,max_delays_ns,46.666
tgs,period_ns,6.666
tgs,power_mw,118.459
tgs,setup_slack_ns,0.610686
tgs,synth_cells,84768
tgs,timed_endpoints,65475
tgs,wire_length_um,6.15751e+06
tgs_180,bench_claim_latency_cycles,17
tgs_180,bench_cluster_detection_interval_cycles,1.322
tgs_180,bench_detection_interval_cycles,1
tgs_180,bench_frame_done_latency_cycles,282
tgs_180,bench_gate_lanes,12
tgs_180,cell_area_um2,1.70886e+06
tgs_180,core_area_um2,6.69393e+06
tgs_180,die_area_um2,7.13175e+06
tgs_180,excepted_endpoints,37748
tgs_180,exceptions,8
tgs_180,hold_slack_ns,0.095896
tgs_180,lane_scaled_detection_interval,12
tgs_180,max_delays_ns,52.221
tgs_180,period_ns,5.555
tgs_180,power_mw,139.12
tgs_180,setup_slack_ns,0.075247
tgs_180,synth_cells,85476
tgs_180,timed_endpoints,65476
tgs_180,wire_length_um,5.94696e+06
tgs_eco,bench_claim_latency_cycles,17
tgs_eco,bench_cluster_detection_interval_cycles,1.322
tgs_eco,bench_detection_interval_cycles,1
tgs_eco,bench_frame_done_latency_cycles,282
tgs_eco,bench_gate_lanes,12
tgs_eco,cell_area_um2,1.76457e+06
tgs_eco,core_area_um2,6.69393e+06
tgs_eco,die_area_um2,7.13175e+06
tgs_eco,eco_cells_added_or_moved,381
tgs_eco,excepted_endpoints,37921
tgs_eco,exceptions,8
tgs_eco,hold_slack_ns,0.056855
tgs_eco,lane_scaled_detection_interval,12
tgs_eco,max_delays_ns,46.666
tgs_eco,period_ns,6.666
tgs_eco,power_mw,118.918
tgs_eco,setup_slack_ns,0.486991
tgs_eco,synth_cells,85059
tgs_eco,timed_endpoints,65881
tgs_eco,wire_length_um,6.24869e+06
tgs_rev2,bench_claim_latency_cycles,17
tgs_rev2,bench_cluster_detection_interval_cycles,1.322
tgs_rev2,bench_detection_interval_cycles,1
tgs_rev2,bench_frame_done_latency_cycles,282
tgs_rev2,bench_gate_lanes,12
tgs_rev2,cell_area_um2,1.76457e+06
tgs_rev2,core_area_um2,6.69393e+06
tgs_rev2,die_area_um2,7.13175e+06
tgs_rev2,excepted_endpoints,37927
tgs_rev2,exceptions,8
tgs_rev2,hold_slack_ns,0.056865
tgs_rev2,lane_scaled_detection_interval,12
tgs_rev2,max_delays_ns,46.666
tgs_rev2,period_ns,6.666
tgs_rev2,power_mw,118.92
tgs_rev2,rev2_nets_rerouted,84
tgs_rev2,setup_slack_ns,0.145569
tgs_rev2,synth_cells,84756
tgs_rev2,timed_endpoints,65895
tgs_rev2,wire_length_um,6.25629e+06
tgs_rev3,bench_claim_latency_cycles,17
tgs_rev3,bench_cluster_detection_interval_cycles,1.322
tgs_rev3,bench_detection_interval_cycles,1
tgs_rev3,bench_frame_done_latency_cycles,282
tgs_rev3,bench_gate_lanes,12
tgs_rev3,cell_area_um2,1.76533e+06
tgs_rev3,core_area_um2,6.69393e+06
tgs_rev3,die_area_um2,7.13175e+06
tgs_rev3,excepted_endpoints,38101
tgs_rev3,exceptions,8
tgs_rev3,hold_slack_ns,0.104206
tgs_rev3,lane_scaled_detection_interval,12
tgs_rev3,max_delays_ns,46.666
tgs_rev3,period_ns,6.666
tgs_rev3,power_mw,90.4666
tgs_rev3,setup_slack_ns,0.298232
tgs_rev3,synth_cells,85653
tgs_rev3,timed_endpoints,66069
tgs_rev3,wire_length_um,6.26969e+06
