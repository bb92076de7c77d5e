# Hold repair by threshold-voltage swaps, which keep every cell's footprint and so the routed wires
#
# Slack and margins are in ps, the constraints' unit. The cell libraries' three threshold-voltage flavours of a
# cell share its outline, pins and routing obstructions, so a swap needs no new wires (flow/scripts/eco.tcl
# checks this for every master that it keeps in place). A data-path cell of a path short of hold moves to the
# next slower flavour (SL to L, L to R) when the worst setup slack through its output on the path then keeps
# setup_margin; a swap that does not raise the path's hold slack, or that costs setup below the margin, is
# undone. Returns the number of swaps kept.
proc slower_master {master_name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master_name]} {
            set name [string range $master_name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL" && ![dont_use_master $name]} {
                return $master
            }
            return ""
        }
    }
    return ""
}

proc dont_use_master {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc swap_for_hold {block hold_margin setup_margin} {
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < 6} {incr round} {
        set short [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                       -slack_max $hold_margin]
        puts "Hold swaps: round $round, [llength $short] endpoints under $hold_margin ps of hold slack"
        if {[llength $short] == 0} {
            break
        }
        # A change of master ends the life of every path found before it, so only the endpoints are kept.
        set endpoints {}
        foreach path_end $short {
            lappend endpoints [get_property $path_end endpoint]
        }
        set round_kept 0
        foreach endpoint $endpoints {
            set path_end [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
            # Data-path cells: every instance whose output lies on the path, the launching register included.
            # The path's pins run from the endpoint back through the launching register into the clock
            # network, which is left alone.
            set candidates {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} {
                    break
                }
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq ""} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $tried [$inst getName]]} {
                    continue
                }
                lappend candidates [list $inst $pin [get_property $pin slack_max]]
            }
            # Cells with the most setup slack first
            foreach entry [lsort -real -decreasing -index 2 $candidates] {
                lassign $entry inst pin setup_slack
                set hold_slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
                if {$hold_slack >= $hold_margin} {
                    break
                }
                set old_master [$inst getMaster]
                set new_master [slower_master [$old_master getName]]
                if {$new_master eq "" || $setup_slack < $setup_margin} {
                    dict set tried [$inst getName] 1
                    continue
                }
                $inst swapMaster $new_master
                set new_hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
                if {$new_hold <= $hold_slack || [get_property $pin slack_max] < $setup_margin} {
                    $inst swapMaster $old_master
                    dict set tried [$inst getName] 1
                } else {
                    incr kept
                    incr round_kept
                }
            }
        }
        if {$round_kept == 0} {
            break
        }
    }
    set short [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
    puts "Hold swaps: $kept swaps kept, [llength $short] endpoints short of hold after them"
    return $kept
}

# Slew repair by threshold-voltage swaps of the driving cells
#
# The pins over their slew limit are read from report_check_types; every line of its slew section must parse.
# The driver of each such pin's net moves to the next faster flavour (R to L, L to SL); a swap that does not
# lower the worst slew on the net, or that takes the hold slack through the driver's output below hold_margin
# (or below what it was, if that was less), is undone.
# Returns the number of swaps kept.
proc faster_master {master_name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master_name]} {
            set name [string range $master_name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL" && ![dont_use_master $name]} {
                return $master
            }
            return ""
        }
    }
    return ""
}

proc slew_violator_pins {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    set in_table 0
    foreach line $lines {
        if {[regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]} {
            set in_table 1
            continue
        }
        if {!$in_table || [regexp {^-+$} $line]} {
            continue
        }
        if {[string trim $line] eq ""} {
            break
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
            error "slew swaps: unparsed line in $report: $line"
        }
        lappend pins $name
    }
    if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
        error "slew swaps: [sta::max_slew_violation_count] slew misses counted, none read from $report"
    }
    return $pins
}

proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc swap_for_slew {block hold_margin report} {
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < 3} {incr round} {
        set pins [slew_violator_pins $report]
        puts "Slew swaps: round $round, [llength $pins] pins over their slew limit"
        if {[llength $pins] == 0} {
            break
        }
        set nets [dict create]
        foreach name $pins {
            set pin [get_pins $name]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] $net
            }
        }
        set round_kept 0
        dict for {net_name net} $nets {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set iterm [sta::sta_to_db_pin $driver]
                if {$iterm eq "NULL" || $iterm eq ""} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $tried [$inst getName]]} {
                    continue
                }
                set old_master [$inst getMaster]
                set new_master [faster_master [$old_master getName]]
                if {$new_master eq ""} {
                    dict set tried [$inst getName] 1
                    continue
                }
                set old_slew [net_worst_slew $net]
                set old_hold [get_property $driver slack_min]
                $inst swapMaster $new_master
                if {[net_worst_slew $net] >= $old_slew
                    || [get_property $driver slack_min] < min($hold_margin, $old_hold)} {
                    $inst swapMaster $old_master
                    dict set tried [$inst getName] 1
                } else {
                    incr kept
                    incr round_kept
                }
            }
        }
        if {$round_kept == 0} {
            break
        }
    }
    puts "Slew swaps: $kept swaps kept, [sta::max_slew_violation_count] slew misses after them"
    return $kept
}
