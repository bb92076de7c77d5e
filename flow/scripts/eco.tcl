# Post-route ECO: timing and electrical repair on extracted parasitics, then only the changed nets rerouted
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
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
set before_places [dict create]
foreach inst [$block getInsts] {
    dict set before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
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
report_worst_slack -max
puts "ECO: [nets_without_wires $block] signal nets without wires after the threshold-voltage swaps"

# Repair
# Only new and resized cells may move in legalisation, so the routing of the rest stays valid.
global_route -start_incremental
repair_clock_pin_slew $block $clock_slew_limit
repair_design -verbose

# Scan inputs first (flow/scripts/hold.tcl)
buffer_scan_inputs $block eco_scan_hold
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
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

# Cells whose shapes are new where they stand: added, moved, or given a master of another footprint
set swapped 0
set disturbed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend disturbed_insts $inst
        continue
    }
    set moved [expr {[dict get $before_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    set old_master [dict get $before_cells $name]
    if {$old_master ne [[$inst getMaster] getName]} {
        if {$moved || ![same_footprint $old_master [$inst getMaster]]} {
            lappend disturbed_insts $inst
        } else {
            incr swapped
        }
    } elseif {$moved} {
        lappend disturbed_insts $inst
    }
}
puts "ECO: [llength $disturbed_insts] cells added, moved or of another footprint; $swapped changed master in place"

# Nets whose pins changed, or that reach one of those cells, lose their wires and are routed again
set disturbed_names [dict create]
foreach inst $disturbed_insts {
    dict set disturbed_names [$inst getName] 1
}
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
            if {[dict exists $disturbed_names [[$iterm getInst] getName]]} {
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

# Wires of other nets on M1 and M2 over those cells block their pins, and the detailed router cannot move a wire
# whose net has no guide: on run clean_d10fc93 the ECO's first routing iteration counted 47,281 violations at
# 70% with those wires kept. Such nets lose their wires as well and are routed again from their guides.
proc nets_over_cells {block insts margin_um top_level} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin_um * $dbu)}]
    set bin [expr {5 * $dbu}]
    set bins [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set xl [expr {[$box xMin] - $margin}]
        set yl [expr {[$box yMin] - $margin}]
        set xh [expr {[$box xMax] + $margin}]
        set yh [expr {[$box yMax] + $margin}]
        for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
            for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
                dict lappend bins $bx,$by [list $xl $yl $xh $yh]
            }
        }
    }
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set nets {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set hit 0
        $path_itr begin $wire
        while {!$hit && [$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                incr shapes
                if {[$shape isVia]} {
                    set layer [[$shape getTechVia] getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    continue
                }
                set sxl [$shape xMin]
                set syl [$shape yMin]
                set sxh [$shape xMax]
                set syh [$shape yMax]
                for {set bx [expr {$sxl / $bin}]} {!$hit && $bx <= $sxh / $bin} {incr bx} {
                    for {set by [expr {$syl / $bin}]} {!$hit && $by <= $syh / $bin} {incr by} {
                        if {![dict exists $bins $bx,$by]} {
                            continue
                        }
                        foreach box [dict get $bins $bx,$by] {
                            lassign $box xl yl xh yh
                            if {$sxl < $xh && $sxh > $xl && $syl < $yh && $syh > $yl} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
                if {$hit} {
                    break
                }
            }
        }
        if {$hit} {
            lappend nets $net
        }
    }
    puts "ECO: $shapes wire shapes read, [llength $nets] nets over the new cells"
    return $nets
}
set cleared 0
foreach net [nets_over_cells $block $disturbed_insts 0.05 2] {
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "ECO: $cleared more nets lose their wires over added, moved or resized cells"

# Scan-enable nets of flops that have a net to route lose their wires as well. On clean_f463fd8 the router
# stopped twice, each time 10 to 25 minutes into its first iteration, on the scan-enable pin of an unchanged
# flop whose clock or data net it was routing while the scan-enable net kept its wires (DRT-1231, pin without
# access point); 2,200 flops on 222 scan-enable nets were in that state there.
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SE]
    if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" || [[$scan_enable getNet] getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
            dict set scan_enable_nets [[$scan_enable getNet] getName] [$scan_enable getNet]
            break
        }
    }
}
foreach net [dict values $scan_enable_nets] {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $scan_enable_nets] scan-enable nets lose their wires beside nets to route"

puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, $rerouted nets rerouted"
puts "ECO: [nets_without_wires $block] signal nets without wires before incremental global routing ends"
global_route -end_incremental -allow_congestion
puts "ECO: [nets_without_wires $block] signal nets without wires after it"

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
# The placed and unrouted state, for routing trials without the repair before it
write_db $build_dir/5_3_eco_placed.odb
# The ECO's routing stops after ECO_DROUTE_END_ITER iterations (8 by default), not the routing stage's 20. Nets
# that keep their wires have no guides, and in the trial of record eco_guides the violations that the routing
# stage had left among them stayed: 803 in the database, 1,027, 806 and 803 after three iterations.
set end_iteration [expr {[info exists ::env(ECO_DROUTE_END_ITER)] ? $::env(ECO_DROUTE_END_ITER) : 8}]
# The detailed router can stop on a pin left without an access point, on a net that the repair did not touch
# (DRT-1231). On clean_f463fd8 it stopped so in its first iteration on the scan-enable pin of an unchanged flop
# whose clock net was being routed again. The router's report names the pin, and only in its log, so the log is
# captured. The nets of that pin's cell then lose their wires too; their guides were cleared with the other
# nets' that kept their wires, so each gets guides over its pins' extent, one gcell wider, on M2 to M7. Routing
# then runs again, at most four more times; any other error ends the stage.
proc guide_over_pins {block net} {
    set tech [[ord::get_db] getTech]
    set box [$net getTermBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set rect [odb::Rect]
    $rect init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    $net clearGuides
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $rect 0
    }
}
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1 -droute_end_iter $end_iteration} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
        error "ECO: detailed routing stopped: $message"
    }
    set cleared 0
    foreach {match pin} $pins {
        set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "ECO: detailed routing stopped on $pin, whose cell is not in the database: $message"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                guide_over_pins $block $net
                incr cleared
            }
        }
    }
    puts "ECO: detailed routing stopped without an access point, $cleared more nets cleared, attempt [expr {$attempt + 2}]"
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
puts "ECO: [llength [concat {*}[dict values [clock_pin_slews 60.0]]]] clock pins over 60 ps of slew at the slow corner after the ECO"
