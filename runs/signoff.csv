name,figure,value
tgs,bench_claim_latency_cycles,17
tgs,bench_cluster_detection_interval_cycles,1.322
tgs,bench_detection_interval_cycles,1
tgs,bench_frame_done_latency_cycles,282
tgs,bench_gate_lanes,12
tgs,cell_area_um2,1.72092e+06
tgs,core_area_um2,6.69393e+06
tgs,die_area_um2,7.13175e+06
tgs,excepted_endpoints,424
tgs,exceptions,8
tgs,hold_slack_ns,0.05003
tgs,lane_scaled_detection_interval,12
tgs,max_delays_ns,6.666
tgs,period_ns,6.666
tgs,power_mw,115.324
tgs,setup_slack_ns,0.449459
tgs,synth_cells,84535
tgs,timed_endpoints,53034
tgs,wire_length_um,5.89414e+06
