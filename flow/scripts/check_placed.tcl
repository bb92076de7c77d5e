# Constraints of one mode, or macros and supplies, on a placed database
source flow/scripts/load.tcl
read_db $::env(PLACED)
read_views SS
set failures 0
set mode $::env(MODE)

proc behind_clock_gate {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return 0
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

proc launched_behind_clock_gate {pin_name} {
    set pin [get_pins -quiet $pin_name]
    for {set depth 0} {$depth < 8 && $pin ne ""} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            return [behind_clock_gate [get_full_name $driver]]
        }
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    return 0
}

# Reached only from registers behind clock gates, or from the static test and reset ports
proc launched_behind_clock_gates {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        return 0
    }
    set starts [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        set name [get_full_name $start]
        if {$name in {scan_en test_mode core_rst_n mem_rst_n}} {
            continue
        }
        if {[get_ports -quiet $name] ne "" || ![behind_clock_gate $name]} {
            return 0
        }
    }
    return 1
}

if {$mode ne "layout"} {
    read_sdc constraints/witham_ite.$mode.sdc
    # The resets have no input delay, being bounded by set_max_delay alone. OpenSTA passes no edge through
    # a clock gate whose test enable is held at 1, so in shift the gated registers are left to sign-off.
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach object [lrange $error 1 end] {
            if {[regexp {^(core|mem)_rst_n$} $object] || ($mode eq "shift" && ([behind_clock_gate $object] || [launched_behind_clock_gate $object]
                                                                   || [launched_behind_clock_gates $object]))} {
                continue
            }
            lappend objects $object
        }
        if {[llength $objects] || [llength $error] == 1} {
            puts "mode $mode: [lindex $error 0] [lrange $objects 0 9]"
            incr failures
        }
    }
    exit [expr {$failures ? 1 : 0}]
}

if {[catch {check_placement -verbose} message]} {
    puts "placement: $message"
    incr failures
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && (![$inst isFixed] || [$inst getOrient] ni {R0 MY})} {
        puts "macro [$inst getName] is [$inst getPlacementStatus] in [$inst getOrient]"
        incr failures
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "supply $net: $message"
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
