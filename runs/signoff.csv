name,figure,value
witham_ite,bench_mac_lanes,1
witham_ite,bench_node_cycles,29.2
witham_ite,bench_workload_end_ns,41669
witham_ite,bench_workload_start_ns,13581
witham_ite,cell_area_um2,13595.3
witham_ite,core_area_um2,50123.2
witham_ite,die_area_um2,52116.1
witham_ite,excepted_endpoints,10144
witham_ite,exceptions,12
witham_ite,hold_slack_ns,-0.0075
witham_ite,lane_node_cycles,29.02
witham_ite,max_delays_ns,12.25
witham_ite,period_ns,1
witham_ite,power_mw,117.239
witham_ite,setup_slack_ns,-0.063863
witham_ite,synth_cells,82409
witham_ite,timed_endpoints,63852
witham_ite,wire_length_um,1.30208e+06
witham_ite_b0,bench_mac_lanes,1
witham_ite_b0,bench_node_cycles,29.2
witham_ite_b0,bench_workload_end_ns,41669
witham_ite_b0,bench_workload_start_ns,13581
witham_ite_b0,cell_area_um2,13603.5
witham_ite_b0,core_area_um2,50123.2
witham_ite_b0,die_area_um2,52116.1
witham_ite_b0,eco_cells,68
witham_ite_b0,excepted_endpoints,10148
witham_ite_b0,exceptions,12
witham_ite_b0,hold_slack_ns,-0.008637
witham_ite_b0,lane_node_cycles,29.2
witham_ite_b0,max_delays_ns,12.25
witham_ite_b0,period_ns,1
witham_ite_b0,power_mw,117.266
witham_ite_b0,setup_slack_ns,-0.050792
witham_ite_b0,synth_cells,82661
witham_ite_b0,timed_endpoints,63861
witham_ite_b0,wire_length_um,1.30644e+06
