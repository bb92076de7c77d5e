# Holds the final database to the targets that sign-off does not measure: cell count, SLVT share,
# final utilisation and the keep-out's cells and supply shapes.
# Usage: CHECK_DB=build/witham_ite/6_final.odb openroad -exit -no_init scripts/check_final.tcl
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

# Layers of a wire segment or via
proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [[$shape getTechLayer] getName]]
    }
    if {[$shape getTechVia] ne "NULL"} {
        set via [$shape getTechVia]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    set params [[$shape getBlockVia] getViaParams]
    return [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
}

proc check_all {} {
    global failures
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Cells, without fill, decap and taps
    set cells 0
    set slvt 0
    set cell_area 0.0
    set physical_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            set physical_area [expr {$physical_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no standard cells in $::env(CHECK_DB)"
    }

    # About 50,000 placed cells, read as within 10%
    result [expr {abs($cells - 50000) <= 5000}] placed_cells "$cells cells without fill, decap and taps (about 50,000, read as 45,000 to 55,000)"

    # SLVT at most 28% of cells
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= 28.0}] slvt_share [format "%d of %d cells, %.1f%% (at most 28%%)" $slvt $cells $share]

    # Final utilisation, cells and macros over the core; the target binds only the start
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "INFO  %-22s %.1f%% of the core (cells %.0f um2, macros %.0f um2, fill and decap %.0f um2 left out)" \
        final_utilisation $utilisation $cell_area $macro_area $physical_area]

    # Keep-out: no cells, no M1 to M4 shapes of any net
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set x1 [expr {round((0.40 * $die_width - 5.0) * $dbu)}]
    set y1 [expr {round((0.55 * $die_height - 5.0) * $dbu)}]
    set x2 [expr {round((0.40 * $die_width + 5.0) * $dbu)}]
    set y2 [expr {round((0.55 * $die_height + 5.0) * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            lappend intruders [$inst getName]
        }
    }
    result [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances overlap it [lrange $intruders 0 4]"

    set supply_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps $shape $x1 $y1 $x2 $y2] && [llength [lsearch -all -inline -regexp [shape_layers $shape] {^M[1-4]$}]]} {
                    incr supply_shapes
                }
            }
        }
    }
    result [expr {$supply_shapes == 0}] keepout_metal "$supply_shapes supply shapes on M1 to M4 inside it; signal wires are read from the DEF by scripts/check_keepout_routing.py"
}

if {[catch check_all message]} {
    puts "FAIL  check could not run: $message"
    exit 1
}
puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
