# Tag path and the way-hit registers' clock leaf of a routed database, on its extraction, at one corner
# Usage: WAY_DB=build/witham_ite_b0/6_final.odb WAY_SPEF=build/witham_ite_b0/6_final.spef WAY_CORNER=SS
#        WAY_RESERVE=0 PLATFORM_DIR=... BUILD_DIR=... openroad -exit -no_init scripts/way_hit_report.tcl
# WAY_RESERVE=1 reads the tag path with B0's 80 ps reserve as setup uncertainty (A0), 0 without it (B0, whose
# change uses the reserve). The leaf is the net on the way-hit registers' clock pins; every register on it is
# listed with its clock-pin slew. Fails when the database, parasitics or four way-hit registers are missing.
source flow/scripts/load.tcl
foreach name {WAY_DB WAY_SPEF WAY_CORNER WAY_RESERVE} {
    if {![info exists ::env($name)]} {
        error "way_hit_report: $name is not set"
    }
}
foreach path [list $::env(WAY_DB) $::env(WAY_SPEF)] {
    if {![file exists $path]} {
        error "way_hit_report: no file $path"
    }
}
read_db $::env(WAY_DB)
read_views $::env(WAY_CORNER)
set ::clock_tree_built 1
read_flow_constraints $::env(WAY_RESERVE)
set_propagated_clock [all_clocks]
read_spef $::env(WAY_SPEF)

set hit_pins [get_pins -hierarchical {*da_way_hit*/D}]
if {[llength $hit_pins] != 4} {
    error "way_hit_report: [llength $hit_pins] way-hit register inputs found, 4 expected"
}
set leaves {}
foreach pin $hit_pins {
    set clock_pin [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    if {$net ni $leaves} {
        lappend leaves $net
    }
    puts [format "way_hit_report: tag path slack %+.1f ps at %s (%s, reserve %s)" \
        [get_property $pin slack_max] [get_full_name $pin] $::env(WAY_CORNER) $::env(WAY_RESERVE)]
}
foreach net $leaves {
    set slews {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] eq "input"} {
            lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    puts [format "way_hit_report: clock leaf %s, %d clock pins, worst slew %.1f ps at %s (%s)" \
        $net [llength $slews] {*}[lindex $slews 0] $::env(WAY_CORNER)]
    foreach entry $slews {
        puts [format "way_hit_report:   %.1f ps %s" {*}$entry]
    }
}
