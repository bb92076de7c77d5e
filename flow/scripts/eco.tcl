# Post-route ECO: timing and electrical repair on extracted parasitics. When threshold-voltage swaps alone meet
# every check the routed wires are kept; otherwise the repair adds cells and the design is routed again from
# its guides.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] eco_in_place.tcl]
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

# Cells as routed
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

# Clock pins over the slew limit
# Sign-off allows 60 ps of slew at a register's clock pin. On run clean_d10fc93 21 pins below the memory port's
# clock gates had up to 130.7 ps at the typical corner and 133.2 ps at the slow one: their branch nets were
# routed with 66 um of M3 and 18 um of M2, which the tree's estimate on M5 did not foresee. The slow corner
# here counted the same 21 pins over 60 ps as sign-off's typical one. Each such net gets a buffer beside its
# slow pins, one for each group within 20 um, and those pins move to it.
proc clock_pin_slews {limit} {
    set slow [dict create]
    foreach pin [get_pins -hierarchical {*/CLK */clk}] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            dict lappend slow [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
        }
    }
    return $slow
}
proc repair_clock_pin_slew {block limit} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set slow [clock_pin_slews $limit]
    set buffers 0
    set pins 0
    dict for {net_name entries} $slow {
        set entries [lsort -real -decreasing -index 1 $entries]
        while {[llength $entries]} {
            lassign [[sta::sta_to_db_pin [lindex $entries 0 0]] getAvgXY] found seed_x seed_y
            set group {}
            set rest {}
            set total_x 0.0
            set total_y 0.0
            foreach entry $entries {
                lassign [[sta::sta_to_db_pin [lindex $entry 0]] getAvgXY] found x y
                if {(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu <= 20.0} {
                    lappend group [lindex $entry 0]
                    set total_x [expr {$total_x + $x}]
                    set total_y [expr {$total_y + $y}]
                } else {
                    lappend rest $entry
                }
            }
            set location [list [expr {$total_x / [llength $group] / $dbu}] [expr {$total_y / [llength $group] / $dbu}]]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $net_name] -load_pins $group \
                -location $location -buffer_name eco_clock_slew -net_name eco_clock_slew_net
            incr buffers
            incr pins [llength $group]
            set entries $rest
        }
    }
    puts "ECO: $pins clock pins over $limit ps of slew at the slow corner, $buffers buffers beside them"
}
set clock_slew_limit 55.0

# Signal nets of two pins or more that have no wires, counted at each step below
proc nets_without_wires {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
puts "ECO: [nets_without_wires $block] signal nets without wires in the routed database"

# A change of master that keeps the cell's outline, pins and obstructions (a change of threshold voltage in
# this library: 2,107 of the 2,894 resized cells on run clean_d10fc93) leaves its routing valid.
proc master_shapes {master} {
    set shapes [dict create outline [list [$master getWidth] [$master getHeight]]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes pin:[$mterm getName] [lsort $boxes]
    }
    # Obstructions on routing and cut layers only: the implant layers differ with the threshold voltage.
    set boxes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set shapes obstructions [lsort $boxes]
    return [lsort -stride 2 -index 0 $shapes]
}
set ::footprints [dict create]
proc same_footprint {old_name master} {
    set key $old_name/[$master getName]
    if {![dict exists $::footprints $key]} {
        set old [[ord::get_db] findMaster $old_name]
        dict set ::footprints $key [expr {$old ne "NULL" && [master_shapes $old] eq [master_shapes $master]}]
    }
    return [dict get $::footprints $key]
}

# Setup is repaired by changes of threshold voltage only, which keep every cell's footprint and so its routing.
# With every move allowed, the ECO on run clean_d10fc93 also resized 787 cells up, swapped pins on 335 and
# cloned 50 (setup -355.8 to -178.4 ps), and the routing of a few thousand nets among fixed wires did not
# converge: 141,877 violations after the router's first iteration (record eco_neighbours).
# The swaps are chosen in a session of their own (flow/scripts/eco_swaps.tcl) and applied here before the
# global router's incremental mode starts: the router takes the wires off every net of a cell that changed
# master while that mode was on, when the mode ends. On the flow's routed example design (gcd in ASAP7), 40
# swaps inside the mode left 85 nets without wires, and the same swaps outside it none. On clean_f463fd8,
# with the swaps inside it, 7,646 nets were left to route where the ECO had removed the wires of about 2,200
# and added about 440 cells.
set swaps [open $build_dir/5_3_eco_swaps.txt]
set swapped_in_place 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO: swap list names $name or $master_name, which the database does not hold"
    }
    $inst swapMaster $master
    incr swapped_in_place
}
close $swaps
puts "ECO: $swapped_in_place threshold-voltage swaps applied"

# ECO_REROUTE=0 keeps the routed wires whatever is left to repair, for a run that cannot afford a second full
# detailed routing (about 3 hours at 14 threads on run clean_6b77ea8): the swaps that change a cell's footprint
# (repair_timing's vt_swap sequence also sizes a few cells up) are then taken back, and what is left is reported.
set reroute [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE)}]
proc footprint_changes {block before_cells} {
    set changes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name]} {
            set old_master [dict get $before_cells $name]
            if {$old_master ne [[$inst getMaster] getName] && ![same_footprint $old_master [$inst getMaster]]} {
                lappend changes [list $inst $old_master]
            }
        }
    }
    return $changes
}
if {!$reroute} {
    set taken_back 0
    foreach change [footprint_changes $block $before_cells] {
        lassign $change inst old_master
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr taken_back
    }
    puts "ECO: ECO_REROUTE=0, $taken_back swaps that change a footprint taken back"
}
report_worst_slack -max
puts "ECO: [nets_without_wires $block] signal nets without wires after the threshold-voltage swaps"

# Timing after the ECO
proc report_after_eco {build_dir platform_dir} {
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
    puts "ECO: [llength [concat {*}[dict values [clock_pin_slews 60.0]]]] clock pins over 60 ps of slew at the slow corner after the ECO"
}

# Slew and then hold by threshold-voltage swaps, which keep the wires too (flow/scripts/eco_in_place.tcl)
swap_for_slew $block 3.0 $build_dir/reports/eco_slew_violators.rpt
swap_for_hold $block 3.0 10.0
# The worst slack kept from before the swaps is not brought up to date by them: on a routed trial database it
# read -923.7 ps after 568 swaps where the paths themselves gave -175.1 ps, as before the swaps.
sta::find_timing -full_update

# A routed database that needs no more than the swaps keeps every wire. Its clock pins are held to sign-off's
# 60 ps at the slow corner, where the repair below aims 5 ps lower to leave room for the routing it redoes.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set slow_clock_pins [llength [concat {*}[dict values [clock_pin_slews 60.0]]]]
puts [format "ECO: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses, %d clock pins over 60 ps" \
    $setup_slack $hold_slack $slew_misses $capacitance_misses $slow_clock_pins]
set clean [expr {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $capacitance_misses == 0
                 && $slow_clock_pins == 0}]
if {($clean && [llength [footprint_changes $block $before_cells]] == 0) || !$reroute} {
    set changed 0
    foreach inst [$block getInsts] {
        set old_master [dict get $before_cells [$inst getName]]
        if {$old_master ne [[$inst getMaster] getName]} {
            if {![same_footprint $old_master [$inst getMaster]]} {
                error "ECO: [$inst getName] changed from $old_master to [[$inst getMaster] getName], another footprint"
            }
            incr changed
        }
    }
    if {$clean} {
        puts "ECO: no repair needed, the routed database is kept with its wires ($changed cells changed threshold voltage)"
    } else {
        puts "ECO: repair left undone with ECO_REROUTE=0, the routed database is kept with its wires ($changed cells changed threshold voltage)"
    }
    global_connect
    write_db $build_dir/5_3_eco.odb
    report_after_eco $build_dir $platform_dir
    exit
}

# Repair
# Only new and resized cells may move in legalisation, so the guides of the rest stay valid.
global_route -start_incremental -resistance_aware
repair_clock_pin_slew $block $clock_slew_limit
repair_design -verbose

# Scan inputs first (flow/scripts/hold.tcl)
buffer_scan_inputs $block eco_scan_hold
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose

# Cells that kept their master or footprint stay where they are in legalisation. Without this, in the ECO trial
# on run clean_d10fc93, 491 cells that were there before were moved or changed footprint, while 1,711 changed
# master in place.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && ([dict get $before_cells $name] eq [[$inst getMaster] getName]
            || [same_footprint [dict get $before_cells $name] [$inst getMaster]])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Routing
# Every signal net is routed again from its guides: the global router's from the routed database for nets
# that the repair left alone, and the incremental global routing's for the rest. With only the changed nets
# routed among the others' fixed wires, the router's first iteration ended with 93,011 violations on
# clean_f463fd8 (7,646 nets) and 65,828 on clean_ad79ad7 (3,528 nets), and the wires that were in the way
# could not be moved since their nets had no guides.
global_route -end_incremental -resistance_aware -allow_congestion
set rerouted 0
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, $rerouted nets to route again"
if {$unguided} {
    error "ECO: $unguided signal nets have no guides to route from"
}
write_db $build_dir/5_3_eco_placed.odb

set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -verbose 1 -drc_report_iter_step 5 -droute_end_iter $end_iteration
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
global_connect
# Written ahead of extraction, which drops the router's patches
write_db $build_dir/5_3_eco.odb

report_after_eco $build_dir $platform_dir
