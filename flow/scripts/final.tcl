# Filler cells, then the final database, netlist and the DEF that the GDS is streamed from
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/5_3_eco.odb

# Fill in each threshold flavour that the rows hold, since the placer fills a gap only with its neighbours' flavour
set fill_cells {}
foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
