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
