# B0 gate-level change: sourced by flow/scripts/b0_eco.tcl with A0's final database loaded
# The two new registers follow the patched RTL (eco/b0_rtl.patch). Their fan-in cones are copied from B0's
# synthesised netlist by eco/b0_cones.py, and the hit term of each way is cut by hand.

set hit_flops {}
foreach way {0 1 2 3} {
    lappend hit_flops "u_engine.u_node_cache.da_way_hit\\\[$way\\\]\$_SDFF_PN0_"
}
set neighbour [lindex $hit_flops 3]
set clock_net [pin_net $neighbour CLK]
set scan_enable_net [pin_net $neighbour SE]

# New registers, on the hit registers' clock leaf
set pending_name {u_engine.u_walker.reparent_pending$_SDFFE_PN0P_}
set match_name {u_engine.u_node_cache.tg_reparent_match$_DFF_P_}
set pending_out [new_net b0_reparent_pending_n]
set match_out [new_net b0_reparent_match_n]
add_cell $pending_name SDFHx1_ASAP7_75t_L [list CLK $clock_net SE $scan_enable_net QN $pending_out]
add_cell $match_name SDFHx1_ASAP7_75t_L [list CLK $clock_net SE $scan_enable_net QN $match_out]

# Their next-state cones
source $::env(B0_CONES)
[[find_inst $pending_name] findITerm D] connect $b0_d({u_engine.u_walker.reparent_pending$*})
[[find_inst $match_name] findITerm D] connect $b0_d({u_engine.u_node_cache.tg_reparent_match$*})

# Forced miss of request lookups
# tg_lookup is tg_valid with tg_kind of 0 (request) or 1 (replay). Every flop here has only QN.
set all_three [new_net b0_lookup_pending_match]
add_cell b0_hit_and3 NOR3x1_ASAP7_75t_R [list \
    A [pin_net {u_engine.u_node_cache.tg_valid$_SDFF_PN0_} QN] B $pending_out C $match_out Y $all_three]
set keep_hit [new_net b0_keep_hit]
add_cell b0_hit_nand3 NAND3x1_ASAP7_75t_R [list \
    A $all_three B [pin_net {u_engine.u_node_cache.tg_kind\[2\]$_DFF_P_} QN] \
    C [pin_net {u_engine.u_node_cache.tg_kind\[1\]$_DFF_P_} QN] Y $keep_hit]
foreach way {0 1 2 3} flop $hit_flops {
    set hit [new_net b0_way_hit_$way]
    add_cell b0_hit_and_$way AND2x2_ASAP7_75t_R [list A [pin_net $flop D] B $keep_hit Y $hit]
    move_pin $flop D $hit
}

# Scan: the two registers join the hit registers' chain ahead of the flop that follows da_way_hit[3]
# Lines of the chain file are chain, clock and instance, and the names keep their backslashes.
set order [open $::env(A0_BUILD_DIR)/scan_chains.txt]
set chain_lines [split [string trimright [read $order] \n] \n]
close $order
set position -1
set fields {}
foreach line $chain_lines {
    lappend fields [split $line " "]
}
for {set index 0} {$index < [llength $fields]} {incr index} {
    if {[lindex $fields $index 2] eq $neighbour} {
        set position $index
    }
}
if {$position < 0 || $position + 1 >= [llength $fields]
    || [lindex $fields $position 0] ne [lindex $fields [expr {$position + 1}] 0]} {
    error "B0: $neighbour has no successor in its scan chain"
}
lassign [lindex $fields $position] chain clock
set successor [lindex $fields [expr {$position + 1}] 2]
[[find_inst $pending_name] findITerm SI] connect [pin_net $successor SI]
[[find_inst $match_name] findITerm SI] connect $pending_out
move_pin $successor SI $match_out
set chain_lines [linsert $chain_lines [expr {$position + 1}] "$chain $clock $pending_name" "$chain $clock $match_name"]
set order [open $::build_dir/scan_chains.txt w]
puts $order [join $chain_lines \n]
close $order
