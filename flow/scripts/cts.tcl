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
set clock_buffers {BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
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
                lappend outputs $output
                lappend pending [$output getNet]
            } elseif {[$master isSequential]} {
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

# Macros hung on the register tree
# Each macro's clock pin joins the buffer output nearest to 40 ps ahead of the mean register arrival, within
# 40 um of the pin, so its inputs launched by the registers gain hold margin where setup has room.
set macro_lead 40.0
set search_radius [expr {40.0 * $dbu}]
set trees [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    if {![dict exists $trees $net_name]} {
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
        dict set trees $net_name [list $mean $candidates]
        puts [format "Clock tree of %s: %d buffers, %d registers, mean arrival %.1f ps" $net_name [llength $outputs] [llength $sinks] $mean]
    }
    lassign [dict get $trees $net_name] mean candidates
    set target [expr {$mean - $macro_lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate output arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $output $distance $arrival]
        }
        if {$distance <= $search_radius && ($best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target))} {
            set best [list $output $distance $arrival]
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    if {$best eq ""} {
        error "cts: no tree buffer for [[$iterm getInst] getName]"
    }
    lassign $best output distance arrival
    $iterm connect [$output getNet]
    puts [format "Macro %s/%s on %s, %.1f um away, driver arrival %.1f ps against a target of %.1f" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$output getNet] getName] [expr {$distance / $dbu}] $arrival $target]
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

# Setup and hold repair at both corners
set tns_end_percent [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100}]
repair_timing -setup -repair_tns $tns_end_percent -verbose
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
report_worst_slack -min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect

write_db $build_dir/4_cts.odb
