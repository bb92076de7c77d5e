# Hand-off views of the final database at one corner and in one mode
source [file join [file dirname [info script]] load.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set handoff_dir $build_dir/handoff
foreach view $views {
    if {$view ni {lef netlist sdc liberty}} {
        error "handoff: no view named $view"
    }
}

# Timing at the corner, on the extracted parasitics
# Each corner gets a session of its own. With the slow and fast corners loaded together,
# write_timing_model -scene fast wrote a model at 0.63 V with the slow corner's delays.
set processes {slow SS typical TT fast FF}
read_db $build_dir/6_final.odb
read_views [dict get $processes $corner]
read_spef $handoff_dir/witham_ite.spef
set ::clock_tree_built 1
read_sdc constraints/witham_ite.$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Abstract
# Every layer that the block uses is blocked over its whole outline, because its wiring leaves no channel
# for the top level. The keep-out is then cut out of the obstructions again on M1 to M4 and on every other
# layer that the block leaves free inside it, so that the top level can place and wire its monitor there.
if {"lef" in $views} {
    set lef_path $handoff_dir/witham_ite.lef
    write_abstract_lef -bloat_occupied_layers $lef_path

    # Keep-out as the floorplan recorded it
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepout_property [odb::dbStringProperty_find $block keepout_um]
    if {$keepout_property eq "NULL"} {
        error "handoff: the database holds no keep-out (keepout_um)"
    }
    lassign [lmap value [$keepout_property getValue] {expr {round($value * $dbu)}}] \
        keepout_x1 keepout_y1 keepout_x2 keepout_y2

    # The block's own shapes inside the keep-out
    # On M1 to M4 they are a fault of the layout. They go back into the abstract as obstructions, so that it
    # stays true and scripts/check_abstract_keepout.py fails on them. Any other layer that they take stays
    # blocked over the whole keep-out. The floorplan's M1 to M4 obstructions mark the keep-out itself.
    set low_layers {M1 M2 M3 M4}
    set low_shapes [dict create]
    set used_layers {}
    proc take_shape {layers box} {
        if {[$box xMin] >= $::keepout_x2 || [$box xMax] <= $::keepout_x1
            || [$box yMin] >= $::keepout_y2 || [$box yMax] <= $::keepout_y1} {
            return
        }
        foreach layer $layers {
            if {$layer in $::low_layers} {
                dict lappend ::low_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend ::used_layers $layer
            }
        }
    }
    proc via_layers {via} {
        set bottom [$via getBottomLayer]
        return [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
    }
    foreach inst [$block getInsts] {
        set layers M1
        foreach box [[$inst getMaster] getObstructions] {
            lappend layers [[$box getTechLayer] getName]
        }
        take_shape $layers [$inst getBBox]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ni $low_layers} {
            take_shape [list [[$box getTechLayer] getName]] $box
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                take_shape [list [[$box getTechLayer] getName]] $box
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    take_shape [list [[$box getTechLayer] getName]] $box
                } elseif {[$box getTechVia] ne "NULL"} {
                    take_shape [via_layers [$box getTechVia]] $box
                } else {
                    take_shape [via_layers [$box getBlockVia]] $box
                }
            }
        }
    }
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    take_shape [list [[$shape getTechLayer] getName]] $shape
                } elseif {[$shape getTechVia] ne "NULL"} {
                    take_shape [via_layers [$shape getTechVia]] $shape
                } else {
                    take_shape [via_layers [$shape getVia]] $shape
                }
            }
        }
    }
    set used_layers [lsort -unique $used_layers]
    dict for {layer shapes} $low_shapes {
        puts "Abstract: [llength $shapes] shapes of the block on $layer inside the keep-out"
    }

    # Keep-out cut out of each obstruction on an open layer, leaving up to four rectangles around it
    set lef [open $lef_path]
    set lines [split [string trimright [read $lef] \n] \n]
    close $lef
    set in_obstructions 0
    set layer {}
    set opened {}
    set blocked {}
    set rewritten {}
    foreach line $lines {
        set tokens [regexp -inline -all {\S+} $line]
        switch -- [lindex $tokens 0] {
            OBS {set in_obstructions 1}
            END {set in_obstructions 0}
            LAYER {set layer [lindex $tokens 1]}
        }
        if {!$in_obstructions || [lindex $tokens 0] in {OBS LAYER}} {
            lappend rewritten $line
            continue
        }
        if {$layer in $used_layers} {
            lappend rewritten $line
            lappend blocked $layer
            continue
        }
        if {[lindex $tokens 0] ne "RECT" || [llength $tokens] != 6 || [lindex $tokens end] ne ";"} {
            error "handoff: obstruction on $layer not read as a rectangle: [string trim $line]"
        }
        lassign [lmap value [lrange $tokens 1 4] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        if {$x1 >= $keepout_x2 || $x2 <= $keepout_x1 || $y1 >= $keepout_y2 || $y2 <= $keepout_y1} {
            lappend rewritten $line
            continue
        }
        set inner_y1 [expr {max($y1, $keepout_y1)}]
        set inner_y2 [expr {min($y2, $keepout_y2)}]
        set pieces [list \
            [list $x1 $y1 $x2 $keepout_y1] \
            [list $x1 $keepout_y2 $x2 $y2] \
            [list $x1 $inner_y1 $keepout_x1 $inner_y2] \
            [list $keepout_x2 $inner_y1 $x2 $inner_y2]]
        if {[dict exists $low_shapes $layer]} {
            lappend pieces {*}[dict get $low_shapes $layer]
            dict unset low_shapes $layer
        }
        regexp {^\s*} $line indent
        foreach piece $pieces {
            lassign $piece piece_x1 piece_y1 piece_x2 piece_y2
            if {$piece_x2 > $piece_x1 && $piece_y2 > $piece_y1} {
                lappend rewritten "${indent}RECT [join [lmap value $piece {expr {$value / double($dbu)}}]] ;"
            }
        }
        lappend opened $layer
    }
    set lef [open $lef_path w]
    puts $lef [join $rewritten \n]
    close $lef
    puts [format "Abstract: keep-out (%.3f %.3f) to (%.3f %.3f) um, open on %s, blocked on %s" \
        [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}] \
        [expr {$keepout_x2 / double($dbu)}] [expr {$keepout_y2 / double($dbu)}] \
        [lsort -unique $opened] [expr {[llength $blocked] ? [lsort -unique $blocked] : "no layer"}]]
}

# Netlist without fill, decap and tap cells
if {"netlist" in $views} {
    set supply_only_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_terms [lmap term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} {
                    continue
                }
                set term
            }]
            if {![llength $signal_terms]} {
                lappend supply_only_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $supply_only_cells $handoff_dir/witham_ite.v
}

# Constraints of the mode with propagated clocks
if {"sdc" in $views} {
    write_sdc -no_timestamp $handoff_dir/witham_ite.$mode.sdc
}

# Timing model
if {"liberty" in $views} {
    write_timing_model -library_name witham_ite_$corner $handoff_dir/witham_ite_$corner.lib
}
