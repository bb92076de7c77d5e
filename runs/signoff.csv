name,figure,value
witham_ite,bench_mac_lanes,1
witham_ite,bench_node_cycles,46.04
witham_ite,bench_workload_end_ns,59691
witham_ite,bench_workload_start_ns,16231
witham_ite,cell_area_um2,14044.5
witham_ite,core_area_um2,50563.4
witham_ite,die_area_um2,52565
witham_ite,excepted_endpoints,9922
witham_ite,exceptions,12
witham_ite,hold_slack_ns,-0.102059
witham_ite,lane_node_cycles,46.04
witham_ite,max_delays_ns,12.25
witham_ite,period_ns,1
witham_ite,power_mw,116.308
witham_ite,setup_slack_ns,-0.277413
witham_ite,synth_cells,86913
witham_ite,timed_endpoints,62112
witham_ite,wire_length_um,1.50066e+06
