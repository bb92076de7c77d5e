# Global-routing trial: routes the clock-tree database and reports overflow and timing, with no repair.
# GRT_TRIAL_ARGS adds options to global_route (such as -resistance_aware or -critical_nets_percentage N), and
# GRT_TRIAL_NAME names the trial's congestion report and picture, so that trials on one database sit side by side.
# GRT_TRIAL_ADJUSTMENT replaces the layer adjustment (0.10 unless given).
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/4_cts.odb
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set adjustment [expr {[info exists ::env(GRT_TRIAL_ADJUSTMENT)] && $::env(GRT_TRIAL_ADJUSTMENT) ne {} ? $::env(GRT_TRIAL_ADJUSTMENT) : 0.10}]
puts "Global-routing trial layer adjustment: $adjustment"
set_global_routing_layer_adjustment $signal_layers $adjustment
# GRT_TRIAL_SETUP names a Tcl file of further routing settings, such as region adjustments, sourced here
if {[info exists ::env(GRT_TRIAL_SETUP)] && $::env(GRT_TRIAL_SETUP) ne {}} {
    puts "Global-routing trial settings from $::env(GRT_TRIAL_SETUP)"
    source $::env(GRT_TRIAL_SETUP)
}
file mkdir $build_dir/reports $build_dir/pictures

set trial_args [expr {[info exists ::env(GRT_TRIAL_ARGS)] ? $::env(GRT_TRIAL_ARGS) : {}}]
set trial_name [expr {[info exists ::env(GRT_TRIAL_NAME)] && $::env(GRT_TRIAL_NAME) ne {} ? "_$::env(GRT_TRIAL_NAME)" : {}}]
puts "Global-routing trial options: [expr {$trial_args eq {} ? {none} : $trial_args}]"
set congestion_iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 20}]
file delete -force $build_dir/reports/congestion_trial$trial_name.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/reports/congestion_trial$trial_name.rpt \
    -allow_congestion -verbose {*}$trial_args

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
# Register clock arrivals on these parasitics, against the placement estimate of the clock report
foreach clock {core_clk mem_clk} {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Clock arrivals of %s: %d registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps" $clock \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Slew and capacitance misses on these parasitics, which detailed routing carries to sign-off
report_check_types -max_slew -max_capacitance -violators
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $build_dir/pictures/grt_trial${trial_name}_congestion.png]
