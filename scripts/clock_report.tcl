# Clock insertion delay, skew and macro lead at the slow corner, against the limit on core_clk's insertion delay
# Usage: CLOCK_DB=build/witham_ite/4_cts.odb PLATFORM_DIR=... BUILD_DIR=... openroad -exit -no_init scripts/clock_report.tcl
# With CLOCK_SPEF the arrivals come from those extracted parasitics, else from the placement estimate with the
# tree's wire on M5. A routed database is judged on its extraction, since at global routing the clock nets'
# detours came out far slower than the estimate.
set insertion_limits {core_clk 300.0}
set failures 0

proc report_clocks {} {
    global failures insertion_limits
    uplevel #0 {source flow/scripts/load.tcl}
    read_db $::env(CLOCK_DB)
    read_views SS
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        if {![file exists $::env(CLOCK_SPEF)]} {
            error "no parasitics at $::env(CLOCK_SPEF)"
        }
        read_spef $::env(CLOCK_SPEF)
        puts "Parasitics: extracted, $::env(CLOCK_SPEF)"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "Parasitics: placement estimate"
    }

    # Clock pins of each macro master, from the Liberty; every instance must have them connected
    set ::macro_clock_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || [dict exists $::macro_clock_pins $master]} {
            continue
        }
        set cell [get_lib_cells */$master]
        dict set ::macro_clock_pins $master [lmap port [get_lib_pins -of_objects $cell -filter "is_register_clock || is_clock"] {get_property $port name}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin_name [dict get $::macro_clock_pins [[$inst getMaster] getName]] {
            if {[[$inst findITerm $pin_name] getNet] eq "NULL"} {
                puts "FAIL  [$inst getName]/$pin_name is not connected"
                incr failures
            }
        }
    }

    puts [format "%-10s %9s %10s %10s %10s %9s %16s" clock registers "mean (ps)" "min (ps)" "max (ps)" "skew (ps)" "macro lead (ps)"]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $name -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $arrivals] == 0} {
            puts "FAIL  $name reaches no register"
            incr failures
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]

        # Macro clock pins of this clock, measured against the registers' mean
        set leads {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach pin_name [dict get $::macro_clock_pins [[$inst getMaster] getName]] {
                set pin [get_pins "[$inst getName]/$pin_name"]
                if {$name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
                    lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
                }
            }
        }
        set lead_text [expr {[llength $leads] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "none"}]
        puts [format "%-10s %9d %10.1f %10.1f %10.1f %9.1f %16s" $name [llength $arrivals] $mean $low $high [expr {$high - $low}] $lead_text]

        if {[dict exists $insertion_limits $name]} {
            set limit [dict get $insertion_limits $name]
            if {$high > $limit} {
                puts [format "FAIL  %s insertion delay %.1f ps, limit %.1f ps" $name $high $limit]
                incr failures
            } else {
                puts [format "PASS  %s insertion delay %.1f ps, limit %.1f ps" $name $high $limit]
            }
        }
    }
}

if {[catch report_clocks message]} {
    puts "FAIL  clock report could not run: $message"
    exit 1
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
