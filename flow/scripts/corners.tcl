# Slow and fast corners in one session, for repair once the clock tree is built
proc read_corner_views {} {
    global platform_dir vt_tags macro_names
    set lib_dir $platform_dir/lib/NLDM
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach tag $vt_tags {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_211120.lib* $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_220122.lib*] 0]
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
        }
        # The macros have a typical view only, which serves both corners.
        foreach macro $macro_names {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}
