# Global placement and scan stitching
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/2_floorplan.odb
read_views SS
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# B0 fence
# The way-hit registers and the tag compare's register operands are held inside the B0 region, and other
# cells are kept out of it, so the late change finds its hit term beside free rows. Cells that the change
# adds must join the group b0_hit, or the legaliser moves them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_box [lmap value [[odb::dbStringProperty_find $block b0_region_um] getValue] {expr {round($value * $dbu)}}]
set fence [odb::dbRegion_create $block b0_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}$fence_box
set hit_group [odb::dbGroup_create $fence b0_hit]
set hit_registers 0
set operands 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_node_cache\.da_way_hit\[} $name]} {
        $hit_group addInst $inst
        incr hit_registers
    } elseif {[regexp {u_node_cache\.tg_(valid|kind|top_q|domain_q|height_q)} $name]
              || ([regexp {u_node_cache\.tg_index_q\[([0-9]+)\]} $name -> bit] && $bit >= 6)} {
        $hit_group addInst $inst
        incr operands
    }
}
if {$hit_registers != 4} {
    error "place: $hit_registers way-hit registers found, 4 expected"
}
puts "B0 fence: $hit_registers way-hit registers and $operands compare operands"

# Global placement
# At a target density of 0.60 the cells of the committed RTL clumped and left the outline's edges empty, and
# global routing overflowed in 58,193 places after one pass. Spread to 0.45 and driven by routability as well,
# 43,088, for 20 to 100 ps of setup before repair.
global_placement -density 0.45 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Scan chains need the placed locations
source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $build_dir/3_1_place_gp.odb
