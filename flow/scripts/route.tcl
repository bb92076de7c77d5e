# Routing on M2 to M7: global routing with its congestion report, or detailed routing of those guides
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
set step $::env(ROUTE_STEP)
file mkdir $build_dir/reports

# Global routing runs in three sessions, one global routing each: routing and slew repair, routing again and
# timing repair, routing again and the reports. A second global_route in one session does not start afresh.
# On the repaired database of run grt_e93d24e a first call read -30.6 ps of setup and a second call in the
# same session -737 ps, with the same settings.
set global_steps {
    global_slew   4_cts.odb            5_1_grt_slew.odb
    global_timing 5_1_grt_slew.odb     5_1_grt_timing.odb
    global        5_1_grt_timing.odb   5_1_grt.odb
}
set global_inputs [dict create]
set global_outputs [dict create]
foreach {name input output} $global_steps {
    dict set global_inputs $name $input
    dict set global_outputs $name $output
}

if {[dict exists $global_inputs $step]} {
    read_db $build_dir/[dict get $global_inputs $step]
    read_corner_views
    set ::clock_tree_built 1
    read_flow_constraints
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Routing resources
    # At the stock adjustment of 0.25 the placed design of the committed RTL overflowed in 43,088 places after
    # one pass, and each further pass took two minutes; at 0.10, in 14,676. The supply rails and macro
    # obstructions are counted from their shapes in either case. With layer resistance weighed, the stage's last
    # incremental routing at 0.10 left three gcells one track over capacity (GRT-0704 suggested 0.07), and a
    # trial at 0.07 routed with no overflow, -72 ps against -78 ps and 2% less wire (runs/grt_resistance.rst).
    set_global_routing_layer_adjustment $signal_layers 0.07

    # Global routing
    # Overflow is allowed here so that the congestion report and database are written; detailed
    # routing refuses a database with overflow.
    # Layer assignment weighs each layer's resistance. On the tree database of run clean_321c815 it took setup
    # before repair from -1,153 to -78 ps, TNS from -1,188 to -8.4 ns and the latest launch clock from 544 to
    # 299 ps, and the wire from 1.90 to 1.74 m (runs/grt_resistance.rst). Without it long nets and clock
    # branches took M2 and M3 with detours.
    set congestion_iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 30}]
    file delete -force $build_dir/reports/congestion.rpt
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/reports/congestion.rpt \
        -allow_congestion -verbose -resistance_aware
    # The router writes the congestion report only where overflow remains.
    set congested [expr {[file exists $build_dir/reports/congestion.rpt] && [file size $build_dir/reports/congestion.rpt] > 0}]
    set property [odb::dbIntProperty_find [ord::get_db_block] global_route_congested]
    if {$property eq "NULL"} {
        odb::dbIntProperty_create [ord::get_db_block] global_route_congested $congested
    } else {
        $property setValue $congested
    }
    puts "Global routing ($step): [expr {$congested ? {overflow left, see the congestion report} : {no overflow}}]"
    estimate_parasitics -global_routing
    report_wns
    report_tns

    # Repair on global-route parasitics
    # Each repair is legalised, and the next session routes the whole design again. Incremental routing of only
    # the changed nets among the others' fixed routes took them on long detours: on run grt_e93d24e setup went
    # from -73 ps after slew repair to -625 ps after it, and the stage ended at -481 ps with overflow left.
    if {$step eq "global_slew"} {
        repair_design -verbose
        detailed_placement
        write_db $build_dir/[dict get $global_outputs $step]
        exit
    }
    if {$step eq "global_timing"} {
        set tns_end_percent [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 0}]
        repair_timing -setup -repair_tns $tns_end_percent -max_passes 10 -verbose
        # Setup repair undoes some of the slew repair. On run clean_ad79ad7 repair_design had left no slew miss,
        # and after setup repair the stage's report showed slews up to 854 ps against 320 (a pin of
        # u_engine.u_walker.install_set_q[4] among them), which detailed routing and sign-off then carry.
        repair_design -verbose
        # Hold repair, scan inputs first (flow/scripts/hold.tcl). Without it run clean_d10fc93 reached detailed
        # routing at -114.2 ps of hold on these parasitics, and its post-route ECO then added 2,220 hold buffers
        # among routed wires. The ECO's sequence (bounded buffers ahead of scan inputs, then the general repair
        # bounded to 1% of the cells) took hold from -134.5 to +5.0 ps on that run's extracted parasitics.
        buffer_scan_inputs [ord::get_db_block] grt_scan_hold
        repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
        detailed_placement
        write_db $build_dir/[dict get $global_outputs $step]
        exit
    }

    # Timing on global-route parasitics
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -corner fast -format end -group_path_count 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Congestion picture, from this session's routing
    file mkdir $build_dir/pictures
    save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        [file normalize $build_dir/pictures/5_1_grt_congestion.png]

    write_guides $build_dir/route.guide
    write_db $build_dir/5_1_grt.odb
    exit
}

if {$step eq "detailed"} {
    read_db $build_dir/5_1_grt.odb
    read_views SS
    set ::clock_tree_built 1
    read_flow_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Overflow left by global routing
    # Only a trial that proves the later stages may route over overflow, with ALLOW_OVERFLOW=1.
    set congested [odb::dbIntProperty_find [ord::get_db_block] global_route_congested]
    set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW)}]
    if {$congested eq "NULL" || ([$congested getValue] && !$allow_overflow)} {
        error "route: global routing left overflow or did not run, see $build_dir/reports/congestion.rpt"
    }
    if {[$congested getValue]} {
        puts "route: trial run over global-route overflow"
    }

    set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
    detailed_route -output_drc $build_dir/reports/route_drc.rpt \
        -verbose 1 -drc_report_iter_step 5 -droute_end_iter $end_iteration
    check_antennas -report_file $build_dir/reports/antennas.rpt
    write_db $build_dir/5_2_route.odb
    exit
}

error "route: ROUTE_STEP is '$step', not global_slew, global_timing, global or detailed"
