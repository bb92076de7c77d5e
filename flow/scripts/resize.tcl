# Placement repair: port buffers, electrical and setup repair, legalisation
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/3_1_place_gp.odb
read_views SS
read_flow_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The B0 region's density limit steers global placement only, since the legaliser would treat it as a hard blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
    }
}

# Electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
report_tns
report_wns
set tns_end_percent [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 0}]
# A trial on RTL that misses timing by far may skip this, since repair then runs for hours.
if {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)} {
    repair_timing -setup -repair_tns $tns_end_percent -verbose
}

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing, ideal clocks
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Supply pins of the cells added since the grid was built
global_connect

write_db $build_dir/3_place.odb
