# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_DB=build/witham_ite/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
set failures 0
proc result {ok item detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr ::failures
    }
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Past port buffers, to the net that the first flop reads
proc buffered_net {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# The flop whose scan input this net reaches, through buffers that repair may have added
proc next_in_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set found [next_in_chain [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc reaches_port {net bterm depth} {
    if {[$bterm getNet] eq $net} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $bterm [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

source flow/scripts/load.tcl

proc check_all {} {
    global failures
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]

    # Starting utilisation, within one point
    set cell_area [[odb::dbDoubleProperty_find $block synth_cell_area_um2] getValue]
    set macro_area [[odb::dbDoubleProperty_find $block macro_area_um2] getValue]
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    result [expr {abs($utilisation - 52.0) <= 1.0}] utilisation [format "%.2f%% from synthesis (target 52 +- 1)" $utilisation]

    # Outline 3:2, within 1%
    set aspect [expr {$core_width / $core_height}]
    result [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] outline [format "core %.2f x %.2f um, ratio %.4f (target 1.5 +- 1%%)" $core_width $core_height $aspect]

    # Keep-out: 10 x 10 um centred 40% across and 55% up the outline, within 0.1 um
    set center_x [expr {0.40 * $die_width}]
    set center_y [expr {0.55 * $die_height}]
    set x1 [expr {round(($center_x - 5.0) * $dbu)}]
    set y1 [expr {round(($center_y - 5.0) * $dbu)}]
    set x2 [expr {round(($center_x + 5.0) * $dbu)}]
    set y2 [expr {round(($center_y + 5.0) * $dbu)}]
    set slack [expr {round(0.1 * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $x1 + $slack && [$box yMin] <= $y1 + $slack
            && [$box xMax] >= $x2 - $slack && [$box yMax] >= $y2 - $slack} {
            set covered 1
        }
    }
    result $covered keepout_blockage [format "hard placement blockage over (%.2f %.2f) to (%.2f %.2f)" \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 + $slack && [$box yMin] <= $y1 + $slack && [$box xMax] >= $x2 - $slack && [$box yMax] >= $y2 - $slack} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4} {
        if {$layer ni $obstructed} {
            lappend missing $layer
        }
    }
    result [expr {[llength $missing] == 0}] keepout_obstruction "routing obstructions on M1 to M4, missing: [expr {[llength $missing] ? $missing : {none}}]"
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            lappend intruders [$inst getName]
        }
    }
    result [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances overlap it [lrange $intruders 0 4]"
    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![overlaps $sbox $x1 $y1 $x2 $y2]} {
                    continue
                }
                if {[$sbox isVia]} {
                    set layers {}
                    if {[$sbox getTechVia] ne "NULL"} {
                        set via [$sbox getTechVia]
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set params [[$sbox getBlockVia] getViaParams]
                        set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
                    }
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer in {M1 M2 M3 M4}} {
                        incr shapes
                    }
                }
            }
        }
    }
    result [expr {$shapes == 0}] keepout_metal "$shapes supply shapes on M1 to M4 inside it"

    # Pin sides by interface
    set sides {core_clk north core_rst_n north req_* north rsp_* north
               mem_clk south mem_rst_n south axi_* south aes_* west scan_* east test_mode east}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set wanted ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        set box [$bterm getBBox]
        set side unplaced
        if {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } elseif {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        }
        if {$side ne $wanted} {
            lappend misplaced "$name:$side"
        }
    }
    result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

    # Macros: placed, fixed, inside the core, apart, in R0 or MY
    set bad {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend bad "[$inst getName]:[$inst getOrient]"
        }
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad "[$inst getName]:outside"
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps $box {*}[lmap side {xMin yMin xMax yMax} {[[$other getBBox] $side]}]]} {
                lappend bad "[$inst getName]:overlap"
            }
        }
    }
    result [expr {[llength $macros] == 24 && [llength $bad] == 0}] macros "[llength $macros] macros, faults: [expr {[llength $bad] ? [lrange $bad 0 4] : {none}}]"

    # Scan chains: 16, 14 on core_clk and 2 on mem_clk, each on one clock, holding every scan flop
    set ::scan_procs_only 1
    source flow/scripts/scan_stitch.tcl
    set all_scan 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr all_scan
        }
    }
    # Repair at global routing left runs of seven buffers on long scan wires of run route_fieldhalves
    set buffer_depth 16
    set chains {}
    set clocks {}
    set chained 0
    set faults {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set end [$block findBTerm "scan_out\[$chain\]"]
        set net [buffered_net [$bterm getNet]]
        set chain_clocks {}
        set length 0
        while {1} {
            set next [next_in_chain $net $buffer_depth]
            if {$next eq ""} {
                break
            }
            incr length
            set name [$next getName]
            if {[string match *sync_first* $name] || [string match *sync_second* $name]} {
                lappend faults "$chain:synchroniser"
            }
            set clock [clock_source [[$next findITerm CLK] getNet]]
            if {$clock ni $chain_clocks} {
                lappend chain_clocks $clock
            }
            set net [[$next findITerm QN] getNet]
            if {$length > 100000} {
                lappend faults "$chain:loop"
                break
            }
        }
        if {![reaches_port $net $end $buffer_depth]} {
            lappend faults "$chain:open"
        }
        if {[llength $chain_clocks] != 1} {
            lappend faults "$chain:clocks=$chain_clocks"
        }
        set wanted [expr {$chain < 14 ? "core_clk" : "mem_clk"}]
        if {[lindex $chain_clocks 0] ne $wanted} {
            lappend faults "$chain:on=[lindex $chain_clocks 0]"
        }
        incr chained $length
        lappend chains $length
    }
    result [expr {[llength $faults] == 0 && $chained == $all_scan && $all_scan > 0}] scan_chains \
        "16 chains of $chains flops, $chained of $all_scan scan flops chained, faults: [expr {[llength $faults] ? [lrange $faults 0 5] : {none}}]"

    # Routing layers: the flow's setting and every pin
    set layer_fault {}
    if {$::signal_layers ne "M2-M7"} {
        lappend layer_fault "flow signal layers $::signal_layers"
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M2 M3 M4 M5 M6 M7} && [$bterm getSigType] ni {POWER GROUND}} {
                    lappend layer_fault "[$bterm getName]:$layer"
                }
            }
        }
    }
    result [expr {[llength $layer_fault] == 0}] routing_layers "signals on $::signal_layers, faults: [expr {[llength $layer_fault] ? [lrange $layer_fault 0 4] : {none}}]"

    # B0 region: 25 x 12 um in the row gap beside the hit registers, at most 50% full (plus 5 points)
    set region [[odb::dbStringProperty_find $block b0_region_um] getValue]
    lassign [lmap value $region {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
    set held 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == $bx1 && [$box yMin] == $by1 && [$box xMax] == $bx2 && [$box yMax] == $by2 && [$blockage getMaxDensity] == 50} {
            set held 1
        }
    }
    # Fill and decap leave with remove_fillers at the start of an ECO, so they do not count.
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[overlaps $box $bx1 $by1 $bx2 $by2]} {
            set dx [expr {min([$box xMax], $bx2) - max([$box xMin], $bx1)}]
            set dy [expr {min([$box yMax], $by2) - max([$box yMin], $by1)}]
            set used [expr {$used + double($dx) * $dy}]
        }
    }
    set density [expr {100.0 * $used / (double($bx2 - $bx1) * ($by2 - $by1))}]
    set width [expr {($bx2 - $bx1) / double($dbu)}]
    set height [expr {($by2 - $by1) / double($dbu)}]
    # The late change joins the hit term ahead of the node cache's four way-hit registers.
    set hit_registers 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {[string match *u_node_cache.da_way_hit* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] x y
            set dx [expr {max(0, max($bx1 - $x, $x - $bx2))}]
            set dy [expr {max(0, max($by1 - $y, $y - $by2))}]
            set farthest [expr {max($farthest, hypot($dx, $dy) / $dbu)}]
            incr hit_registers
        }
    }
    result [expr {$held && abs($width - 25.0) < 0.1 && abs($height - 12.0) < 0.1 && $density <= 55.0
                  && $hit_registers == 4 && $farthest <= 20.0}] b0_region \
        [format "%.1f x %.1f um, limit %s, %.1f%% full, %d way-hit registers, farthest %.1f um away (at most 20)" \
        $width $height [expr {$held ? "50%" : "missing"}] $density $hit_registers $farthest]
}

if {[catch check_all message]} {
    puts "FAIL  check could not run: $message"
    exit 1
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
