# Revision B0: the gate-level change of eco/b0_netlist.tcl on A0's final database
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set a0_dir $::env(A0_BUILD_DIR)
read_db $a0_dir/6_final.odb
read_corner_views
set ::clock_tree_built 1
read_flow_constraints 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

remove_fillers

# Cells and nets of A0
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
}
set before_nets [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
}

# Netlist edits
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "B0: no instance $name in A0's database"
    }
    return $inst
}
proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "B0: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "B0: no port $name"
    }
    return [$bterm getNet]
}
proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "B0: net $name already exists"
    }
    return [odb::dbNet_create $block $name]
}
proc add_cell {name master_name connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "B0: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "B0: $master_name has no pin $pin"
        }
        $iterm connect $net
    }
    return $inst
}
proc move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

global_route -start_incremental -resistance_aware
source eco/b0_netlist.tcl
global_connect

# New cells go to the middle of what they connect, held inside the B0 region, and only they move in legalisation
lassign [[odb::dbStringProperty_find $block b0_region_um] getValue] region_x1 region_y1 region_x2 region_y2
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} {
        lappend new_insts $inst
    }
}
foreach inst $new_insts {
    if {[$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set total_x 0.0
    set total_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $before_cells [[$other getInst] getName]]} {
                lassign [[$other getInst] getLocation] x y
                set total_x [expr {$total_x + $x}]
                set total_y [expr {$total_y + $y}]
                incr count
            }
        }
    }
    set x [expr {$count ? $total_x / $count / $dbu : ($region_x1 + $region_x2) / 2}]
    set y [expr {$count ? $total_y / $count / $dbu : ($region_y1 + $region_y2) / 2}]
    set x [expr {min(max($x, $region_x1), $region_x2 - 2.0)}]
    set y [expr {min(max($y, $region_y1), $region_y2 - 0.3)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# New registers beside the way-hit registers, on the leaf that b0_netlist.tcl connected them to
# The frozen tree may gain no cell, so the leaf must reach them where it already runs. Placed by their data in the
# B0 region, they would stretch the leaf far past the clock-pin slew limit. They go to the leaf's way-hit register
# nearest the middle of its way-hit registers, and legalisation puts them on the nearest free sites.
set hit_registers [lmap name $hit_flops {find_inst $name}]
set new_registers {}
foreach inst $new_insts {
    if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            error "B0: [$inst getName] is not on the way-hit registers' clock leaf [$clock_net getName]"
        }
        lappend new_registers $inst
    }
}
set leaf_hit_registers {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] in $hit_registers} {
        lappend leaf_hit_registers [$iterm getInst]
    }
}
set total_x 0.0
set total_y 0.0
foreach inst $leaf_hit_registers {
    lassign [$inst getLocation] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
}
set middle_x [expr {$total_x / [llength $leaf_hit_registers]}]
set middle_y [expr {$total_y / [llength $leaf_hit_registers]}]
set nearest {}
foreach inst $leaf_hit_registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
    }
}
foreach inst $new_registers {
    $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Taps of the new inputs on A0's nets
# Hung straight on A0's nets, the cones of run b0_54367b8 loaded the root of the core reset's buffer tree and
# the walker's hold_domain outputs (65.7 fF against 46.1), and sign-off setup at SS went from -449 to -467 ps
# on 6,698 endpoints. A new input on a buffered net now moves to the copy whose driver is nearest, and the new
# inputs left on each A0 net far from its driver get one buffer beside that driver.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                }
            }
        }
    }
    return $copies
}
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return {}
}
# The AND gates on the hit terms stay on A0's compare nets as they are: they are the tag path, whose reserve
# is for the gate alone, and a tap buffer in front of way 3's gate cost it 41.8 ps on a trial placement.
set retapped 0
set new_loads [dict create]
foreach inst $new_insts {
    if {[string match b0_hit_and_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
            || ![dict exists $before_nets [$net getName]]} {
            continue
        }
        set best $net
        set best_distance inf
        foreach copy [buffered_copies $net] {
            set location [driver_location $copy]
            if {[llength $location]} {
                set distance [expr {abs([lindex $location 0] - $inst_x) + abs([lindex $location 1] - $inst_y)}]
                if {$distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
        dict lappend new_loads [$best getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
}
set tap_buffers 0
dict for {net_name pins} $new_loads {
    set net [$block findNet $net_name]
    set location [driver_location $net]
    set total_x 0.0
    set total_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    set distance [expr {(abs($total_x / [llength $pins] - [lindex $location 0])
        + abs($total_y / [llength $pins] - [lindex $location 1])) / $dbu}]
    if {$distance > 20.0} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $net_name] -load_pins [get_pins $pins] \
            -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
            -buffer_name b0_tap -net_name b0_tap_net
        incr tap_buffers
    }
}
puts "B0: $retapped new inputs moved to a nearer copy of their net, $tap_buffers tap buffers"

set new_insts {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} {
        lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "B0: [llength $new_insts] cells added"

# Tag path and the way-hit registers' clock leaf, at the slow and fast corners
# Sign-off holds clock pins to 60 ps of slew at the typical corner, where slews are lower than at the slow one.
proc report_way_hit {parasitics} {
    set leaf_net [[[lindex $::new_registers 0] findITerm CLK] getNet]
    set driver ""
    set slews {}
    foreach iterm [$leaf_net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            set driver [get_full_name $pin]
        } else {
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst_slew worst_pin
    puts [format "B0: way-hit clock leaf %s from %s, %d clock pins, worst slew %.1f ps at %s (%s)" \
        [$leaf_net getName] $driver [llength $slews] $worst_slew $worst_pin $parasitics]
    foreach inst $::new_registers {
        set pin [get_pins "[$inst getName]/CLK"]
        puts [format "B0: %s slew %.1f ps (%s)" [get_full_name $pin] [get_property $pin slew_max] $parasitics]
    }
    report_net -digits 2 [$leaf_net getName]
    foreach inst $::hit_registers {
        set pin [get_pins "[$inst getName]/D"]
        puts [format "B0: tag path slack %+.1f ps at %s (%s)" [get_property $pin slack_max] [get_full_name $pin] $parasitics]
    }
}
estimate_parasitics -placement
report_way_hit "placement estimate"
if {[info exists ::env(B0_PLACE_ONLY)]} {
    write_db $build_dir/6_b0_placed.odb
    exit
}
# The placed change, saved before the long routing, so that the placement and netlist checks can start from it
write_db $build_dir/6_b0_placed.odb

# Routing
# Every signal net is routed again from its guides, as in A0's post-route ECO. With only the 79 changed nets routed
# among the others' fixed wires (on the routed database of clean_ad79ad7), the router stopped twice on scan-enable
# pins of unchanged flops without an access point (DRT-1231), and its first iteration after the first retry ended
# with 6,718 violations.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
        incr changed
    }
}
puts "B0: $changed nets changed"
global_route -end_incremental -resistance_aware -allow_congestion
estimate_parasitics -global_routing
report_way_hit "global-route estimate"
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    error "B0: $unguided signal nets have no guides to route from"
}
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $build_dir/reports/b0_drc.rpt \
    -verbose 1 -drc_report_iter_step 5 -droute_end_iter $end_iteration
check_antennas -report_file $build_dir/reports/b0_antennas.rpt

# Fill as in A0's final stage
set fill_cells {}
foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
