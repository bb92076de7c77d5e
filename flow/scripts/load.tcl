# Kit views and settings shared by the stages

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set vt_tags {L R SL}
set macro_names {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}

proc read_views {corner} {
    global platform_dir vt_tags macro_names
    set lib_dir $platform_dir/lib/NLDM
    source $platform_dir/liberty_suppressions.tcl
    foreach tag $vt_tags {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_211120.lib* $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_220122.lib*] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_physical {} {
    global platform_dir vt_tags macro_names
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Flow timing setup
# Scan enable and test mode stay free here, so placement and repair also see the shift paths.
proc read_flow_constraints {{tag_reserve 1}} {
    set ::witham_free_test_ports 1
    read_sdc constraints/witham_ite.func.sdc
    # The test controls are static in both modes, where sign-off holds them by case analysis.
    # Here they only get their electrical repair, and must not steer placement.
    set_false_path -from [get_ports {scan_en test_mode}]
    # B0 adds its domain compare to the tag path, which must keep 80 ps for it (specification, Budgets).
    # The flow repairs the way-hit registers against that much more setup uncertainty, and sign-off,
    # without it, reads their slack as A0's reserve.
    # B0's own change, which uses the reserve, reads them without it.
    if {$tag_reserve} {
        set hit_clock_pins [get_pins -quiet -hierarchical {*da_way_hit*/CLK}]
        if {[llength $hit_clock_pins] != 4} {
            error "flow constraints: [llength $hit_clock_pins] way-hit register clock pins found, 4 expected"
        }
        # core_clk's 30 ps (constraints/witham_ite.sdc) and the 80 ps reserve
        set_clock_uncertainty -setup 110 $hit_clock_pins
    }
    source $::platform_dir/setRC.tcl
}

# Cells the optimisers may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*}

# Signal layers for routing and estimates
set signal_layers M2-M7
set clock_layers M4-M7
