# Layout pictures of a stage's database, with and without the supply nets
source [file join [file dirname [info script]] load.tcl]
read_db $::env(PICTURE_DB)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
set stage [file rootname [file tail $::env(PICTURE_DB)]]

save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $picture_dir/$stage.png]
save_image -resolution 0.25 [file normalize $picture_dir/${stage}_grid.png]

# Placement density and estimated routing congestion, once cells are placed
if {[string match 3_* $stage]} {
    foreach {name map} {density "Heat Maps/Placement Density" congestion "Heat Maps/Estimated Congestion (RUDY)"} {
        save_image -resolution 0.25 \
            -display_option [list $map true] \
            -display_option {Nets/Power false} -display_option {Nets/Ground false} \
            [file normalize $picture_dir/${stage}_$name.png]
    }
}
