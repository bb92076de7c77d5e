# Threshold-voltage swaps for setup on the routed database, written as a list for the ECO to apply
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $build_dir/5_2_route.odb
read_corner_views
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_before.spef
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The resizer changes masters only with the global router's incremental mode on: outside it, repair_timing
# stopped with a segmentation fault in the router's dirty-net callback (run clean_ad79ad7). When that mode
# ends, the router takes the wires off the nets of every cell that changed master, so this session only
# lists the swaps and writes no database. The ECO applies them with the mode off, which keeps the wires.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_passes 10 -max_iterations 3000 -verbose

set swaps [open $build_dir/5_3_eco_swaps.txt.new w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] ne $master} {
        puts $swaps [list $name $master]
        incr count
    }
}
close $swaps
file rename -force $build_dir/5_3_eco_swaps.txt.new $build_dir/5_3_eco_swaps.txt
puts "ECO swaps: $count cells change threshold voltage"
