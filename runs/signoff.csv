name,figure,value
witham_ite,bench_mac_lanes,1
witham_ite,bench_node_cycles,47.02
witham_ite,bench_workload_end_ns,161445
witham_ite,bench_workload_start_ns,117194
witham_ite,cell_area_um2,13851.6
witham_ite,core_area_um2,50563.4
witham_ite,die_area_um2,52565
witham_ite,excepted_endpoints,9922
witham_ite,exceptions,12
witham_ite,hold_slack_ns,-0.050091
witham_ite,lane_node_cycles,47.02
witham_ite,max_delays_ns,12.25
witham_ite,period_ns,1
witham_ite,power_mw,116.556
witham_ite,setup_slack_ns,-0.172288
witham_ite,synth_cells,86913
witham_ite,timed_endpoints,62108
witham_ite,wire_length_um,1.45337e+06
