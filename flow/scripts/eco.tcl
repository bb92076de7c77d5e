# Post-route ECO: timing and electrical repair on extracted parasitics, then only the changed nets rerouted
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_2_route.odb
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Parasitics as routed, extracted in a session of its own (flow/scripts/extract.tcl)
set spef $build_dir/5_3_eco_before.spef
if {![file exists $spef]} {
    error "ECO: $spef is missing, extract the routed database first"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts "ECO: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and nets as routed
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
}

# Repair
# Only new and resized cells may move in legalisation, so the routing of the rest stays valid.
global_route -start_incremental
repair_design -verbose
# Both repairs are bounded: on endpoints that cannot be met they kept trying for hundreds of iterations.
repair_timing -setup -repair_tns 100 -max_passes 10 -max_iterations 3000 -verbose

# Scan inputs first
# Slack and margins are in ps, the constraints' unit.
# Hold repair at global routing stalled twice on a scan input of the walker, adding and removing buffers for
# hundreds of iterations past both of its bounds. Those inputs get a bounded chain of buffers in front of the
# pin here, sized from their slack, so that the general repair starts with them met.
set scan_hold_target 8.0
set scan_buffer BUFx2_ASAP7_75t_R
set scan_buffer_delay 8.0
set scan_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                          -slack_max $scan_hold_target] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend short [list $pin [get_property $path_end slack]]
        }
    }
    puts "ECO: round $round, [llength $short] scan inputs under $scan_hold_target ps of hold slack"
    if {[llength $short] == 0} {
        break
    }
    foreach entry $short {
        lassign $entry pin slack
        set count [expr {min(8, int(ceil(($scan_hold_target - $slack) / $scan_buffer_delay)))}]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $scan_buffer -load_pins [list $pin] -location $location \
                -buffer_name scan_hold_$scan_buffers -net_name scan_hold_net_$scan_buffers
            incr scan_buffers
        }
    }
}
puts "ECO: $scan_buffers buffers ahead of scan inputs"
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $before_cells [$inst getName]]
                && [dict get $before_cells [$inst getName]] ne [[$inst getMaster] getName]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion

# The routed database keeps the global router's guides for every net (1.21 million on run route_fieldhalves),
# and with them the detailed router routed the whole design again: its first iteration ended with 46,909
# violations, against 57,823 in the first routing. Nets that kept their wires lose their guides here. On the
# same database with 50 nets' wires removed and the other nets' guides cleared, its first iteration counted
# 645 violations at 60% (the database held 803), where with every guide kept it had counted tens of thousands.
proc keep_routed_nets {block} {
    set kept 0
    set guided 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            incr kept
        } elseif {[llength [$net getGuides]] > 0} {
            incr guided
        }
    }
    puts "ECO: $kept nets keep their wires, $guided nets to route"
}
keep_routed_nets $block
# The ECO's routing stops after ECO_DROUTE_END_ITER iterations (8 by default), not the routing stage's 20. Nets
# that keep their wires have no guides, and in the trial of record eco_guides the violations that the routing
# stage had left among them stayed: 803 in the database, 1,027, 806 and 803 after three iterations.
set end_iteration [expr {[info exists ::env(ECO_DROUTE_END_ITER)] ? $::env(ECO_DROUTE_END_ITER) : 8}]
# The detailed router can stop on a pin left without an access point, on a net that the repair did not touch
# (DRT-1231, seen on other ASAP7 blocks). The nets of that pin's cell then lose their wires too and routing
# runs again, at most twice; any other error, or the same stop a third time, ends the stage.
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter $end_iteration} message]} {
        break
    }
    set cells [regexp -all -inline {No access point for (\S+)/\S+ \(} $message]
    if {$attempt >= 2 || ![string match *DRT-1231* $message] || [llength $cells] == 0} {
        error "ECO: detailed routing stopped: $message"
    }
    global_route -start_incremental
    set cleared 0
    foreach {match cell} $cells {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "ECO: detailed routing stopped on $cell, which is not in the database: $message"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "ECO: detailed routing stopped without an access point, $cleared more nets cleared, attempt [expr {$attempt + 2}]"
    global_route -end_incremental -allow_congestion
    keep_routed_nets $block
}
global_connect
# Written ahead of extraction, which drops the router's patches
write_db $build_dir/5_3_eco.odb

# Timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
puts "ECO: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
