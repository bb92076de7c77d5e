# Global-routing trial: routes the clock-tree database and reports overflow and timing, with no repair
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/4_cts.odb
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.10
file mkdir $build_dir/reports $build_dir/pictures

set congestion_iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 20}]
file delete -force $build_dir/reports/congestion_trial.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/reports/congestion_trial.rpt \
    -allow_congestion -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $build_dir/pictures/grt_trial_congestion.png]
