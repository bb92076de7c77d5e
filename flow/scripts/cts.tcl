# Clock tree: register tree, macros hung on it ahead of the registers, then repair at both corners
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/3_place.odb
read_corner_views
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires on M5
# The platform's setting stands for 51 ohm/um, while M5, on which the tree is estimated, has 19.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# Left on, they get a tree of their own that clocks them well ahead of the registers, and every macro
# input then needs hold buffers. They are hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins held off the tree"

# Register tree
# Without -no_insertion_delay the builder delays the register tree by seven buffers, 137 ps, to match the
# clock gates' branches, which are hung on the register tree below instead.
# Tree buffers are SLVT: in LVT the tree reached 516 ps at its latest pin against the 300 ps limit.
set clock_buffers {BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock port buffers
# The constraints drive each clock port from a BUFx2, which took 85 ps to charge the wire from the pin to the
# tree's root. A BUFx24 just inside the core beside the pin takes that wire instead.
set core [$block getCoreArea]
foreach port_name {core_clk mem_clk} {
    set bterm [$block findBTerm $port_name]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name clkport_$port_name -net_name ${port_name}_port
    puts [format "Clock port %s buffered at %.1f, %.1f um" $port_name $x $y]
}

estimate_parasitics -placement

# Tree of one clock net: the buffer outputs and the register clock pins below it
proc clock_tree_of {net_name} {
    set outputs {}
    set sinks {}
    set pending [list [$::block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] && ![$master isBlock]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend outputs $output
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return [list $outputs $sinks]
}

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival_of {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
}

# Register tree of each clock: buffer outputs with their arrivals, and the mean register arrival
set trees [dict create]
proc register_tree {net_name} {
    if {![dict exists $::trees $net_name]} {
        lassign [clock_tree_of $net_name] outputs sinks
        set total 0.0
        foreach sink $sinks {
            set total [expr {$total + [arrival_of $sink]}]
        }
        set mean [expr {[llength $sinks] ? $total / [llength $sinks] : 0.0}]
        set candidates {}
        foreach output $outputs {
            lassign [$output getAvgXY] found x y
            lappend candidates [list $output [arrival_of $output] $x $y]
        }
        dict set ::trees $net_name [list $mean $candidates]
        puts [format "Clock tree of %s: %d buffers, %d registers, mean arrival %.1f ps" $net_name [llength $outputs] [llength $sinks] $mean]
    }
    return [dict get $::trees $net_name]
}

# Hangs a clock pin on the register tree through a buffer of its own, placed at the tree buffer whose
# arrival plus the new buffer and its wire comes nearest the target. Joined straight to a tree net, a distant
# pin loaded that net with its wire and delayed the net's other registers by up to 270 ps. The buffer is a
# BUFx12, whose input is half a BUFx12f's, and a tree net takes at most eight of them.
set hang_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set hang_buffer_ps 30.0
set hang_wire_ps_per_um 0.1
set hang_count 0
set hung {}
set added_loads [dict create]
proc hang_on_tree {iterm tree_net offset} {
    lassign [register_tree $tree_net] mean candidates
    set target [expr {$mean + $offset}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate $candidates {
        lassign $candidate output arrival x y
        set net_name [[$output getNet] getName]
        if {[dict exists $::added_loads $net_name] && [dict get $::added_loads $net_name] >= 8} {
            continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set estimate [expr {$arrival + $::hang_buffer_ps + $::hang_wire_ps_per_um * $distance}]
        set cost [expr {abs($estimate - $target)}]
        if {$best eq "" || $cost < [lindex $best 3]} {
            set best [list $output $distance $estimate $cost]
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer for [[$iterm getInst] getName]"
    }
    lassign $best output distance estimate
    set driver [$output getInst]
    lassign [$driver getLocation] driver_x driver_y
    set name "clkhang_[incr ::hang_count]"
    set buffer [odb::dbInst_create $::block $::hang_master $name]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $net
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    dict incr ::added_loads [[$output getNet] getName]
    lappend ::hung [list $iterm $buffer $tree_net $offset $candidates]
    puts [format "%s/%s by %s from %s, %.1f um away, estimated arrival %.1f ps against a target of %.1f" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [[$output getNet] getName] $distance $estimate $target]
}

# Port net that drives this net through buffers only; empty behind a gate
proc buffered_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# Clock gates hung on the register tree
# The tree builder drives the clock gates from the macros' tree, well ahead of the free registers, and the gated
# registers then launched about 240 ps before free ones captured. Each gate joins the register tree where its own
# registers come out at the free registers' mean.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_moves {}
foreach gate $gates {
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
        continue
    }
    set root [buffered_root $clock_net]
    if {$root eq ""} {
        continue
    }
    lassign [clock_tree_of [$gated_net getName]] outputs sinks
    if {[llength $sinks] == 0} {
        continue
    }
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [arrival_of $sink]}]
    }
    set below [expr {$total / [llength $sinks] - [arrival_of $clock_iterm]}]
    lappend gate_moves [list $clock_iterm $root $below]
}
foreach move $gate_moves {
    lassign $move clock_iterm root below
    hang_on_tree $clock_iterm $root [expr {-$below}]
}

# Macros hung on the register tree
# Each macro's clock pin comes out about 40 ps ahead of the mean register arrival, so its inputs, which
# the registers launch, gain hold margin where setup has room.
set macro_lead 40.0
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    hang_on_tree $iterm $net_name [expr {-$macro_lead}]
}

# Second pass
# The first choice rests on an estimate of the new buffer and its wire. Where the measured arrival misses its
# target by over 15 ps, the buffer moves to the tree net that corrects the measured error.
# Every buffer loads the tree a little, so the targets follow the registers' new mean. A hung pin 100 um or more
# from its buffer came out up to 300 ps late on its wire alone, so long clock wires get repeaters first.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement
set fresh_means [dict create]
foreach tree_net [dict keys $trees] {
    dict unset trees $tree_net
    dict set fresh_means $tree_net [lindex [register_tree $tree_net] 0]
}
set moved 0
foreach entry $hung {
    lassign $entry iterm buffer tree_net offset candidates
    set target [expr {[dict get $fresh_means $tree_net] + $offset}]
    set error [expr {[arrival_of $iterm] - $target}]
    if {abs($error) <= 15.0} {
        continue
    }
    set input [$buffer findITerm A]
    set source [$input getNet]
    set driver ""
    foreach source_iterm [$source getITerms] {
        if {[$source_iterm isOutputSignal]} {
            set driver $source_iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found old_x old_y
    set old_distance [expr {(abs($old_x - $pin_x) + abs($old_y - $pin_y)) / double($dbu)}]
    set below [expr {[arrival_of $iterm] - [arrival_of $driver]}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate output arrival x y
        set net_name [[$output getNet] getName]
        if {[$output getNet] ne $source && [dict exists $added_loads $net_name] && [dict get $added_loads $net_name] >= 8} {
            continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set estimate [expr {[arrival_of $output] + $below + $hang_wire_ps_per_um * ($distance - $old_distance)}]
        set cost [expr {abs($estimate - $target)}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $output $estimate $cost]
        }
    }
    lassign $best output estimate cost
    if {$cost >= abs($error) || [$output getNet] eq $source} {
        continue
    }
    $input disconnect
    $input connect [$output getNet]
    lassign [[$output getInst] getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    dict incr added_loads [$source getName] -1
    dict incr added_loads [[$output getNet] getName]
    incr moved
    puts [format "%s moved to %s: error %.1f ps, estimated %.1f" [$buffer getName] [[$output getNet] getName] $error [expr {$estimate - $target}]]
}
puts "Clock tree: $moved hang buffers moved in the second pass"

# Tree buffers left without loads
set removed 1
set dangling 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![string match clk* [$net getName]] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr dangling
    }
}
puts "Clock tree: $dangling buffers without loads removed"

# Timing with the built tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Scan chains reordered by clock arrival
# A chain joins QN straight to the next SI, so a neighbour clocked more than about 40 ps later fails hold,
# and 2,458 scan inputs did so in chains stitched by location alone. Steps of 30 ps still left 2,362 at the
# fast corner, where clock-to-output is only 30 ps. Each chain keeps its flops, now in
# falling order of clock arrival in 10 ps steps, and by location within a step, so each hop's capture
# clock comes no later than its launch clock plus one step.
set arrival_step 10.0
set order_path $build_dir/scan_chains.txt
set order_in [open $order_path r]
set chain_members [dict create]
set chain_clock [dict create]
while {[gets $order_in line] >= 0} {
    # Names keep their escapes, so the line is not read as a list
    regexp {^(\S+) (\S+) (.*)$} $line -> chain clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: scan flop $name of chain $chain is not in the database"
    }
    dict lappend chain_members $chain $inst
    dict set chain_clock $chain $clock
}
close $order_in
set order_out [open $order_path w]
set rewired 0
dict for {chain members} $chain_members {
    set keyed {}
    foreach inst $members {
        set step [expr {int(floor([get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] / $arrival_step))}]
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $step $x $y]
    }
    # Falling steps; within a step, rows in serpentine order
    set ordered {}
    foreach step [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 1}]] {
        set in_step [lsearch -all -inline -index 1 -integer $keyed $step]
        set rows [dict create]
        foreach entry $in_step {
            dict lappend rows [expr {[lindex $entry 3] / round(5.4 * $dbu)}] $entry
        }
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 2 [dict get $rows $row]]
            if {!$forward} {
                set sorted [lreverse $sorted]
            }
            lappend ordered {*}$sorted
            set forward [expr {!$forward}]
        }
    }
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $previous_net} {
            $scan_input disconnect
            $scan_input connect $previous_net
            incr rewired
        }
        puts $order_out "$chain [dict get $chain_clock $chain] [$inst getName]"
        set previous_net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne $previous_net} {
        $scan_out disconnect
        $scan_out connect $previous_net
    }
}
close $order_out

# Buffers that repair had put on scan connections and that now drive nothing
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr unloaded
    }
}
puts "Scan reorder: $rewired scan inputs rewired, $unloaded unloaded buffers removed"
estimate_parasitics -placement
report_worst_slack -min

# Setup and hold repair at both corners
set tns_end_percent [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 0}]
# A trial on RTL that misses timing by far may skip this, since repair then runs for hours.
if {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)} {
    repair_timing -setup -repair_tns $tns_end_percent -verbose
}
repair_timing -hold -hold_margin 10 -verbose

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing after the tree, slow and fast corners
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect

write_db $build_dir/4_cts.odb
