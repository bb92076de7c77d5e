# Scan chains by location: 14 on core_clk and 2 on mem_clk, never mixing clocks
# Each chain is a band of flops, run west along its lower half and back east along its upper half,
# so that it starts and ends near the test pins on the east edge.
set block [ord::get_db_block]
set chains_per_clock {core_clk 14 mem_clk 2}

proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# The floorplan check shares the tracing above
if {[info exists ::scan_procs_only]} {
    return
}

# Scan flops by clock
set flops_of [dict create]
set source_of_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $source_of_net $net_name]} {
        dict set source_of_net $net_name [clock_source $clock_net]
    }
    set clock [dict get $source_of_net $net_name]
    if {![dict exists $chains_per_clock $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of $clock [list $inst $x $y]
}

# Bands and serpentines
set chain 0
set chain_lists {}
dict for {clock count} $chains_per_clock {
    set flops [lsort -integer -index 2 [dict get $flops_of $clock]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set middle [expr {[llength $members] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
        set upper [lsort -integer -index 1 [lrange $members $middle end]]
        lappend chain_lists [list $chain $clock [concat $lower $upper]]
        incr chain
    }
}

# Stitching, with the order recorded for the shift simulation
set order_file [open $build_dir/scan_chains.txt w]
foreach entry $chain_lists {
    lassign $entry chain clock members
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous_net
        puts $order_file "$chain $clock [$inst getName]"
        set previous_net [[$inst findITerm QN] getNet]
    }

    # The chain end replaces the constant that drove the port
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous_net
    puts "Scan chain $chain on $clock: [llength $members] flops"
}
close $order_file
