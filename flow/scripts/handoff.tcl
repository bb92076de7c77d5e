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
# for the top level. That covers the keep-out too, which the top level must open again on M1 to M4 to
# place and wire its monitor there.
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/witham_ite.lef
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
