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
# Leaf clusters take the builder's own sizes. Clusters of up to 30 registers within 60 um (runs/cts_clusters.rst)
# gave core_clk 317 clusters and a five-level H-tree in place of 541 and six levels, and on clean_d10fc93's
# placement a latest register arrival of 351.6 ps against 359.5. On run clean_f463fd8 they also brought sign-off's
# port-register skew to 68.8 ps against its limit of 50 (28.4 ps on clean_d10fc93) and 324 ps of slew on 57
# register clock pins, two sign-off misses for 15 ps on the latest arrival, which misses its 300 ps limit either
# way; so they are not taken. BUFx16f and BUFx24 in the list, with a BUFx24 root, came out later (324.3 and
# 372.8 ps mean and latest on clean_d10fc93's placement).
# CTS_TRIAL_ARGS adds builder options for a trial of the tree alone (make cts_trial).
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set trial_args [expr {[info exists ::env(CTS_TRIAL_ARGS)] ? $::env(CTS_TRIAL_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay {*}$trial_args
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

# Long clock wires of the tree builder get repeaters before anything is hung
repair_clock_nets -max_wire_length 100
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

# Long branches below the clock gates
# The builder strung a gate's registers up to 80 um along one branch, which reached 76 ps of slew at the
# typical corner. The registers over 35 um from their branch's buffer get a buffer of their own beside them,
# one for each group within 30 um, on branches that reach past 45 um.
set branch_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set nets [list $gated_net]
    foreach output [lindex [clock_tree_of [$gated_net getName]] 0] {
        lappend nets [$output getNet]
    }
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set reach 0.0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            set reach [expr {max($reach, $distance)}]
            if {$distance > 35.0} {
                lappend far [list $iterm $x $y $distance]
            }
        }
        if {$reach <= 45.0} {
            continue
        }
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set group {}
            set rest {}
            set total_x 0.0
            set total_y 0.0
            foreach entry $far {
                lassign $entry iterm x y
                if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= 30.0} {
                    lappend group [pin_of $iterm]
                    set total_x [expr {$total_x + $x}]
                    set total_y [expr {$total_y + $y}]
                } else {
                    lappend rest $entry
                }
            }
            set x [expr {$total_x / [llength $group] / $dbu}]
            set y [expr {$total_y / [llength $group] / $dbu}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $group \
                -location [list $x $y] -buffer_name clkbranch -net_name clkbranch_net
            incr branch_buffers
            set far $rest
        }
    }
}
puts "Clock tree: $branch_buffers buffers on long branches below the clock gates"
estimate_parasitics -placement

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
            if {[string match clkhang_* [[$output getInst] getName]]} {
                continue
            }
            lassign [$output getAvgXY] found x y
            lappend candidates [list $output [arrival_of $output] $x $y]
        }
        dict set ::trees $net_name [list $mean $candidates]
        puts [format "Clock tree of %s: %d buffers, %d registers, mean arrival %.1f ps" $net_name [llength $outputs] [llength $sinks] $mean]
    }
    return [dict get $::trees $net_name]
}

# Hangs a group of clock pins on the register tree through a buffer of their own, placed at the tree buffer
# whose arrival plus the new buffers and their wire comes nearest the group's target. Joined straight to a tree
# net, a distant pin loaded that net with its wire and delayed the net's other registers by up to 270 ps. The
# buffer is a BUFx12, whose input is half a BUFx12f's, and a tree net takes at most eight of them.
# Its wire gets repeaters at most 90 um apart, the last one beside the group, since a macro's clock pin takes
# 25 fF and saw 220 ps of slew at the end of one 110 um wire. The search widens step by step from the group and
# takes a distant tree buffer only where no near one comes within 8 ps of the target.
set hang_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set stage_ps 25.0
set segment_um 90.0
set hang_reaches {30 50 80 120 200 1000}
set hang_tolerance 8.0
set hang_count 0
set hung [dict create]
set added_loads [dict create]

# Elmore delay of an M5 wire driven from one end, in ps for a length in um
proc wire_ps {length} {
    return [expr {0.0017 * $length * $length + 0.03 * $length}]
}

proc distance_um {x1 y1 x2 y2} {
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# Repeaters on a hang wire; none below 10 um
proc repeater_count {length} {
    if {$length <= 10.0} {
        return 0
    }
    return [expr {int(ceil($length / $::segment_um))}]
}

# Delay of the hang buffer and its repeaters over a length
proc chain_ps {length} {
    set stages [expr {[repeater_count $length] + 1}]
    set segments [expr {max(1, [repeater_count $length])}]
    return [expr {$stages * $::stage_ps + $segments * [wire_ps [expr {$length / $segments}]]}]
}

# Mean position of a group of pins
proc centre_of {members} {
    set total_x 0.0
    set total_y 0.0
    foreach member $members {
        lassign [[lindex $member 0] getAvgXY] found x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
    }
    return [list [expr {round($total_x / [llength $members])}] [expr {round($total_y / [llength $members])}]]
}

proc mean_offset {members} {
    set total 0.0
    foreach member $members {
        set total [expr {$total + [lindex $member 1]}]
    }
    return [expr {$total / [llength $members]}]
}

# Members are {iterm offset} pairs, each offset counted from the tree's mean register arrival
proc hang_on_tree {members tree_net {correction 0.0}} {
    lassign [register_tree $tree_net] mean candidates
    set target [expr {$mean + [mean_offset $members] - $correction}]
    lassign [centre_of $members] centre_x centre_y
    set best ""
    foreach reach $::hang_reaches {
        foreach candidate $candidates {
            lassign $candidate output arrival x y
            set net_name [[$output getNet] getName]
            if {[dict exists $::added_loads $net_name] && [dict get $::added_loads $net_name] >= 8} {
                continue
            }
            set distance [distance_um $x $y $centre_x $centre_y]
            if {$distance > $reach} {
                continue
            }
            set estimate [expr {[arrival_of $output] + [chain_ps $distance]}]
            set cost [expr {abs($estimate - $target)}]
            if {$best eq "" || $cost < [lindex $best 3]} {
                set best [list $output $distance $estimate $cost]
            }
        }
        if {$best ne "" && [lindex $best 3] <= $::hang_tolerance} {
            break
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer for [[[lindex $members 0 0] getInst] getName]"
    }
    lassign $best output distance estimate
    lassign [[$output getInst] getLocation] driver_x driver_y
    set name "clkhang_[incr ::hang_count]"
    set buffer [odb::dbInst_create $::block $::hang_master $name]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$output getNet]

    # Repeaters evenly along the path, first across and then up, the last one at the group
    set count [repeater_count $distance]
    set repeaters {}
    set driver $buffer
    set across [expr {abs($centre_x - $driver_x)}]
    set total [expr {$across + abs($centre_y - $driver_y)}]
    for {set index 1} {$index <= $count + 1} {incr index} {
        set net [odb::dbNet_create $::block ${name}_net$index]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        if {$index > $count} {
            break
        }
        set step [expr {$total * $index / $count}]
        if {$step <= $across} {
            set x [expr {$driver_x + ($centre_x > $driver_x ? $step : -$step)}]
            set y $driver_y
        } else {
            set x $centre_x
            set y [expr {$driver_y + ($centre_y > $driver_y ? $step - $across : $across - $step)}]
        }
        set repeater [odb::dbInst_create $::block $::repeater_master ${name}_repeater$index]
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        lappend repeaters $repeater
        set driver $repeater
    }
    foreach member $members {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }

    dict incr ::added_loads [[$output getNet] getName]
    dict set ::hung $name [list $members $buffer $repeaters $tree_net $correction]
    set pin_names {}
    foreach member $members {
        set iterm [lindex $member 0]
        lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts [format "%s by %s from %s, %.1f um away with %d repeaters, estimated arrival %.1f ps, target %.1f" \
        [join $pin_names " "] $name [[$output getNet] getName] $distance [llength $repeaters] $estimate $target]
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

# Each pin to hang with the lead it needs over the mean register arrival
set hangs {}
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
    lappend hangs [list $clock_iterm $root $below]
}

# Macros hung on the register tree
# Each macro's clock pin comes out about 40 ps ahead of the mean register arrival, so its inputs, which
# the registers launch, gain hold margin where setup has room.
set macro_lead 40.0
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    lappend hangs [list $iterm $net_name $macro_lead]
}

# Gates grouped by tree, place and target
# Gates of one kind sit together and want one target. Each group of gates within 30 um and 10 ps of its first
# takes one hang buffer, so the trunk carries a few loads instead of over a hundred, which had moved the
# registers under the loaded nets by up to 25 ps. Each macro, whose clock pin takes 25 fF, has its own.
set unplaced [lsort -real -index 2 -decreasing $hangs]
while {[llength $unplaced]} {
    lassign [lindex $unplaced 0] first_iterm root first_lead
    lassign [$first_iterm getAvgXY] found first_x first_y
    set first_gate [string match ICG* [[[$first_iterm getInst] getMaster] getName]]
    set members [list [list $first_iterm [expr {-$first_lead}]]]
    set rest {}
    foreach hang [lrange $unplaced 1 end] {
        lassign $hang iterm tree_net lead
        lassign [$iterm getAvgXY] found x y
        set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
        set near [expr {[distance_um $x $y $first_x $first_y] <= 30.0 && abs($lead - $first_lead) <= 10.0}]
        if {$tree_net eq $root && $gate && $first_gate && $near && [llength $members] < 16} {
            lappend members [list $iterm [expr {-$lead}]]
        } else {
            lappend rest $hang
        }
    }
    hang_on_tree $members $root
    set unplaced $rest
}

# Correction passes
# The first choice rests on an estimate of the new buffers and their wire. Where a group's measured arrival
# misses its target by over 10 ps, its hang buffer takes its input from a tree net within 25 um that corrects
# the error. Failing one, a group that missed by over 20 ps in the first pass is hung again, aimed early or late
# by its error. The passes repeat, since every buffer loads the tree a little and the targets follow the
# registers' new mean. A gate whose branch is too slow for any tap keeps the earliest one it can reach.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc correct_hangs {rehang} {
    estimate_parasitics -placement
    set fresh_means [dict create]
    foreach tree_net [dict keys $::trees] {
        dict unset ::trees $tree_net
        dict set fresh_means $tree_net [lindex [register_tree $tree_net] 0]
    }
    set moved 0
    set rehung {}
    set worst 0.0
    dict for {name entry} $::hung {
        lassign $entry members buffer repeaters tree_net correction
        set target [expr {[dict get $fresh_means $tree_net] + [mean_offset $members]}]
        set total 0.0
        foreach member $members {
            set total [expr {$total + [arrival_of [lindex $member 0]]}]
        }
        set arrival [expr {$total / [llength $members]}]
        set error [expr {$arrival - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= 10.0} {
            continue
        }
        set input [$buffer findITerm A]
        set source [$input getNet]
        set driver [driver_of $source]
        lassign [$input getAvgXY] found buffer_x buffer_y
        lassign [$driver getAvgXY] found old_x old_y
        set below [expr {$arrival - [arrival_of $driver] - [wire_ps [distance_um $old_x $old_y $buffer_x $buffer_y]]}]
        set best ""
        foreach candidate [lindex [register_tree $tree_net] 1] {
            lassign $candidate output candidate_arrival x y
            set net_name [[$output getNet] getName]
            if {[$output getNet] eq $source} {
                continue
            }
            if {[dict exists $::added_loads $net_name] && [dict get $::added_loads $net_name] >= 8} {
                continue
            }
            set distance [distance_um $x $y $buffer_x $buffer_y]
            if {$distance > 25.0} {
                continue
            }
            set estimate [expr {$candidate_arrival + $below + [wire_ps $distance]}]
            set cost [expr {abs($estimate - $target)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $output $estimate $cost]
            }
        }
        lassign $best output estimate cost
        if {$best ne "" && $cost < abs($error) - 5.0 && ($cost <= 10.0 || !$rehang || abs($error) <= 20.0)} {
            $input disconnect
            $input connect [$output getNet]
            dict incr ::added_loads [$source getName] -1
            dict incr ::added_loads [[$output getNet] getName]
            incr moved
            set new_error [expr {$estimate - $target}]
            puts [format "%s moved to %s: error %.1f ps, estimated %.1f" $name [[$output getNet] getName] $error $new_error]
            continue
        }
        if {!$rehang || abs($error) <= 20.0} {
            continue
        }

        # Hung again, aimed by its error
        dict incr ::added_loads [$source getName] -1
        foreach inst [concat $buffer $repeaters] {
            set output_net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
        dict unset ::hung $name
        lappend rehung [list $members $tree_net [expr {$correction + $error}] $error]
    }
    foreach entry $rehung {
        lassign $entry members tree_net correction error
        puts [format "%d pins on %s hung again: error %.1f ps" [llength $members] $tree_net $error]
        hang_on_tree $members $tree_net $correction
    }
    puts [format "Clock tree: %d hang buffers moved, %d groups hung again, worst error %.1f ps" \
        $moved [llength $rehung] $worst]
}

foreach rehang {1 0 0} {
    correct_hangs $rehang
}

# Register branches evened out
# Branches behind the repeaters that the wire repair put on long tree wires came out up to 50 ps after the
# mean, port registers among them. A repeater, and then a leaf buffer, whose registers miss the mean by over
# 15 ps takes its input from the tree net within 80 um that corrects the error. A tree net takes two such
# moves at most, and never one from its own branch.
proc branch_of {net} {
    set arrivals {}
    set outputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && ![string match clkhang_* [$inst getName]]} {
            set output [$inst findITerm Y]
            lappend outputs $output
            lassign [branch_of [$output getNet]] below_arrivals below_outputs
            lappend arrivals {*}$below_arrivals
            lappend outputs {*}$below_outputs
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend arrivals [arrival_of $iterm]
        }
    }
    return [list $arrivals $outputs]
}

proc even_branches {tree_net pattern} {
    lassign [register_tree $tree_net] mean candidates
    set taken [dict create]
    set moved 0
    foreach candidate $candidates {
        set branch_output [lindex $candidate 0]
        set branch [$branch_output getInst]
        if {![string match $pattern [$branch getName]]} {
            continue
        }
        lassign [branch_of [$branch_output getNet]] arrivals inside
        if {![llength $arrivals]} {
            continue
        }
        set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set error [expr {$branch_mean - $mean}]
        if {abs($error) <= 15.0} {
            continue
        }
        set input [$branch findITerm A]
        set source [$input getNet]
        set driver [driver_of $source]
        lassign [$input getAvgXY] found x y
        lassign [$driver getAvgXY] found old_x old_y
        set below [expr {$branch_mean - [arrival_of $driver] - [wire_ps [distance_um $old_x $old_y $x $y]]}]
        set best ""
        foreach other $candidates {
            lassign $other output arrival other_x other_y
            set other_net [$output getNet]
            if {$other_net eq $source || $output eq $branch_output || $output in $inside} {
                continue
            }
            if {[dict exists $taken [$other_net getName]] && [dict get $taken [$other_net getName]] >= 2} {
                continue
            }
            set distance [distance_um $other_x $other_y $x $y]
            if {$distance > 80.0} {
                continue
            }
            set estimate [expr {$arrival + $below + [wire_ps $distance]}]
            set cost [expr {abs($estimate - $mean)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $output $estimate $cost]
            }
        }
        lassign $best output estimate cost
        if {$best eq "" || $cost >= abs($error) - 10.0} {
            continue
        }
        $input disconnect
        $input connect [$output getNet]
        dict incr taken [[$output getNet] getName]
        incr moved
        set new_error [expr {$estimate - $mean}]
        puts [format "%s moved to %s: error %.1f ps, estimated %.1f" [$branch getName] [[$output getNet] getName] $error $new_error]
    }
    puts "Clock tree: $moved branches of $tree_net moved"
}

foreach pattern {wire* clkbuf_leaf_*} {
    estimate_parasitics -placement
    foreach tree_net [dict keys $trees] {
        dict unset trees $tree_net
        even_branches $tree_net $pattern
    }
}
correct_hangs 0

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

# A trial of the tree stops here, before timing repair
if {[info exists ::env(CTS_TRIAL_OUT)]} {
    write_db $::env(CTS_TRIAL_OUT)
    exit
}

# Timing with the built tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Port buffers of the scan ports
# The placement stage buffers every port. Joined straight to the port nets, the reordered chains left eight
# scan ports of run clean_d10fc93 with no buffer between port and logic, and those buffers were removed as
# unloaded. The chains now start behind scan_in's buffer and end ahead of scan_out's.
proc port_buffer_input {net output_pin} {
    # Input pin of the one buffer on a port net: for an output port the buffer that drives it (Y on the net),
    # for an input port the buffer that it drives (A on the net); empty where there is none
    set found ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        if {$found ne ""} {
            return ""
        }
        set found $inst
    }
    if {$found eq ""} {
        return ""
    }
    set pin [$found findITerm $output_pin]
    if {[$pin getNet] ne $net} {
        return ""
    }
    return [$found findITerm A]
}
proc scan_in_net {bterm} {
    set net [$bterm getNet]
    set buffer_input [port_buffer_input $net A]
    if {$buffer_input eq ""} {
        return $net
    }
    return [[[$buffer_input getInst] findITerm Y] getNet]
}

# Scan chains reordered by clock arrival
# A chain joins QN straight to the next SI, so a neighbour clocked more than about 40 ps later fails hold,
# and 2,458 scan inputs did so in chains stitched by location alone. Steps of 30 ps still left 2,362 at the
# fast corner, where clock-to-output is only 30 ps. Each chain keeps its flops, now in
# falling order of clock arrival in 10 ps steps, and by location within a step, so each hop's capture
# clock comes no later than its launch clock plus one step.
# The first and last flops of a chain are port registers in functional mode, and in falling order they were the
# chain's latest and earliest, up to 150 ps from the port registers' mean. Each chain therefore starts and ends
# on the flops nearest its clock's mean register arrival, at the cost of one hop into the latest flop and one
# out of the earliest, which hold repair mends.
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
# Written beside the file and renamed over it, so that a copy of the build folder made with hard links keeps its own
set order_out [open $order_path.new w]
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

    # Ends nearest the mean
    set mean [lindex [register_tree [dict get $chain_clock $chain]] 0]
    set ranked {}
    foreach entry $ordered {
        set arrival [get_property [get_pins "[[lindex $entry 0] getName]/CLK"] arrival_max_rise]
        lappend ranked [list $entry [expr {abs($arrival - $mean)}]]
    }
    set ends [lmap entry [lrange [lsort -real -index 1 $ranked] 0 1] {lindex $entry 0}]
    set middle {}
    foreach entry $ordered {
        if {$entry ni $ends} {
            lappend middle $entry
        }
    }
    set ordered [concat [lrange $ends 0 0] $middle [lrange $ends 1 1]]

    set previous_net [scan_in_net [$block findBTerm "scan_in\[$chain\]"]]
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
    set out_buffer [port_buffer_input [$scan_out getNet] Y]
    if {$out_buffer ne ""} {
        if {[$out_buffer getNet] ne $previous_net} {
            $out_buffer disconnect
            $out_buffer connect $previous_net
        }
    } elseif {[$scan_out getNet] ne $previous_net} {
        $scan_out disconnect
        $scan_out connect $previous_net
    }
}
close $order_out
file rename -force $order_path.new $order_path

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
