# Hold repair of scan inputs, shared by the routing stage and the post-route ECO
#
# Slack and margins are in ps, the constraints' unit.
# Hold repair at global routing stalled twice on a scan input of the walker, adding and removing buffers for
# hundreds of iterations past both of its bounds. Scan inputs short of hold therefore get a bounded chain of
# buffers in front of the pin, sized from their slack, so that the general repair starts with them met.
# Names start with the prefix given, so that the routing stage's buffers and the ECO's stay apart.
proc buffer_scan_inputs {block prefix} {
    set target 8.0
    set buffer BUFx2_ASAP7_75t_R
    set buffer_delay 8.0
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set count 0
    for {set round 0} {$round < 4} {incr round} {
        set short {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
                              -slack_max $target] {
            set pin [get_property $path_end endpoint]
            if {[get_property $pin lib_pin_name] eq "SI"} {
                lappend short [list $pin [get_property $path_end slack]]
            }
        }
        puts "Hold: round $round, [llength $short] scan inputs under $target ps of hold slack"
        if {[llength $short] == 0} {
            break
        }
        foreach entry $short {
            lassign $entry pin slack
            set chain [expr {min(8, int(ceil(($target - $slack) / $buffer_delay)))}]
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            for {set index 0} {$index < $chain} {incr index} {
                insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location $location \
                    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
                incr count
            }
        }
    }
    puts "Hold: $count buffers ahead of scan inputs"
    return $count
}
