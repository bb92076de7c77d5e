# Floorplan: outline, macros, keep-out, B0 region, pins and taps
source [file join [file dirname [info script]] load.tcl]
read_physical
read_views SS
read_verilog $build_dir/1_synth.v
link_design witham_ite

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Every macro of the plan must be present before any is placed
set expected {fakeram7_64x256 8 fakeram7_64x28 4 fakeram7_128x64 2 fakeregfile_32x46 2 fakeregfile_64x64 8}
dict for {master_name count} $expected {
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            incr found
        }
    }
    if {$found != $count} {
        error "floorplan: $found instances of $master_name, the plan has $count"
    }
}

# Synthesis buffers
# The delay-driven mapping leaves about 8,000 buffers for fanout that it estimated without wires. Placement
# buffers again with real distances, so they go here, before the outline is sized from the cell area.
set synthesis_buffers [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] BUF*]]
remove_buffers
puts "Floorplan: $synthesis_buffers synthesis buffers removed"

# Synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline at the starting utilisation, 3 wide by 2 high
set utilisation 0.52
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {$row_height * round(sqrt($core_area / 1.5) / $row_height)}]
set core_width [expr {$site_width * round(1.5 * $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Synthesised cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Tie cells
# Synthesis leaves one tie cell for each constant, which drove 651 loads at 13 ns of slew, and
# electrical repair leaves tie nets alone. Each load gets its own tie cell here.
set tie_masters {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name] && $master_name ni $tie_masters} {
        lappend tie_masters $master_name
    }
}
foreach master_name $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells $master_name] 0] library]]
    set pin [expr {[string match TIEHI* $master_name] ? "H" : "L"}]
    repair_tie_fanout -separation 0 $library/$master_name/$pin
}

odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area
odb::dbDoubleProperty_create $block target_utilisation $utilisation

# Keep-out for the process and thermal monitor
set keepout_size 10.0
set keepout_x [expr {0.40 * $die_width}]
set keepout_y [expr {0.55 * $die_height}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

# Macro field
# Data macros sit in two rows of four around a 16 um gap centred on the keep-out, in two blocks of two columns
# that face each other across a pin channel (the west column flipped MY, so its left-edge pins face right).
# With DATA_FIELD=rows, as the plan has it, the low halves fill the lower row and the high halves the upper,
# ways 0 and 1 in the west block. Each way select then joins ways from both channels, and on run route_e0cbd52
# those wires crossed the macros on M6 at the router's capacity. With DATA_FIELD=halves, the default, the west
# block holds the four low halves and the east block the four high halves, so each select finds its four ways
# in one channel.
set data_field [expr {[info exists ::env(DATA_FIELD)] ? $::env(DATA_FIELD) : "halves"}]
if {$data_field ni {rows halves}} {
    error "floorplan: DATA_FIELD is '$data_field', not rows or halves"
}
set row_gap 16.0
# Pin channels of 16 um (12 um on runs up to route_fieldhalves). The low halves' read data leaves the west
# channel at its south mouth: on run route_fieldhalves about a thousand nets crossed that mouth over some 250
# M5 tracks, and detailed routing stalled there for its last seven iterations at 112 of 119 violations. The
# macros stay in R0 or MY, so the read-data pins keep the lowest 12.3 um of each macro's pin edge; the wider
# channel gives the mouth a third more tracks on every vertical layer.
set pin_channel 16.0
# Back-to-back pairs stand 2 um apart, so that no row is left between them: a row there reaches no strap.
set pair_gap 2.0
set west_strip 40.0
set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]

# place_macro moves each macro onto the routing tracks. Placed on the row grid alone, 6,520 of 6,672 macro
# pins lay off the M4 tracks, and detailed routing stopped on pins it could not reach (DRT-0255).
proc place_at {inst x y orientation} {
    set x [expr {$::site_width * round($x / $::site_width)}]
    set y [expr {$::row_height * round($y / $::row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Way number and half from the instance name; names without them go by their sorted order
proc way_of {inst position} {
    if {[regexp -nocase {way[^0-9]*([0-3])} [$inst getName] -> way]} {
        return $way
    }
    return $position
}
proc half_of {inst position} {
    set name [$inst getName]
    if {[regexp -nocase {(high|_hi[^a-z]|upper)} $name]} {
        return 1
    }
    if {[regexp -nocase {(low|_lo[^a-z]|lower)} $name]} {
        return 0
    }
    return [expr {$position % 2}]
}

# Node cache data macros
set data_macros [macros_of fakeram7_64x256]
set data_width [expr {[[[lindex $data_macros 0] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[lindex $data_macros 0] getMaster] getHeight] / double($dbu)}]
set lower_row_y [expr {$keepout_y - $row_gap / 2 - $data_height}]
set upper_row_y [expr {$keepout_y + $row_gap / 2}]
set field_x [expr {$core_x1 + $west_strip}]
set position 0
foreach inst $data_macros {
    set way [way_of $inst [expr {$position / 2}]]
    set half [half_of $inst $position]
    if {$data_field eq "rows"} {
        set column_pair [expr {$way / 2}]
        set upper $half
    } else {
        set column_pair $half
        set upper [expr {$way < 2}]
    }
    set x [expr {$field_x + $column_pair * (2 * $data_width + $pin_channel + $pair_gap)}]
    if {$way % 2 == 1} {
        set x [expr {$x + $data_width + $pin_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    set y [expr {$upper ? $upper_row_y : $lower_row_y}]
    place_at $inst $x $y $orientation
    incr position
}

# Tag macros, in the row gap at the mouth of their pin channel
set tag_macros [macros_of fakeram7_64x28]
set tag_width [expr {[[[lindex $tag_macros 0] getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[[lindex $tag_macros 0] getMaster] getHeight] / double($dbu)}]
set position 0
foreach inst $tag_macros {
    set way [way_of $inst $position]
    set pair [expr {$way / 2}]
    set channel_x [expr {$field_x + $pair * (2 * $data_width + $pin_channel + $pair_gap) + $data_width}]
    set x [expr {$channel_x - $tag_width}]
    if {$way % 2 == 0} {
        set y [expr {$keepout_y - 1.0 - $tag_height}]
    } else {
        set y [expr {$keepout_y + 1.0}]
    }
    place_at $inst $x $y MY
    incr position
}

# Two-clock FIFO macros in facing pairs along the south strip, read and write FIFO of one slice together
set fifo_macros [macros_of fakeregfile_64x64]
set read_fifos {}
set write_fifos {}
set position 0
foreach inst $fifo_macros {
    set name [$inst getName]
    if {[regexp -nocase {read|rd|rdata} $name] && ![regexp -nocase {write|wr} $name]} {
        lappend read_fifos $inst
    } elseif {[regexp -nocase {write|wr|wdata} $name]} {
        lappend write_fifos $inst
    } elseif {$position < 4} {
        lappend read_fifos $inst
    } else {
        lappend write_fifos $inst
    }
    incr position
}
set fifo_width [expr {[[[lindex $fifo_macros 0] getMaster] getWidth] / double($dbu)}]
# The channel is wide enough to hold one M5 strap pair, which its rows need.
set fifo_channel 10.0
set fifo_pair_width [expr {2 * $fifo_width + $fifo_channel}]
set field_width [expr {4 * $data_width + 2 * $pin_channel + $pair_gap}]
# Pairs under the outer three data macro columns and one east of the field, none under the west block's east
# column. Spread evenly across the field, pair 1 stood under that column at the mouth of the west pin channel,
# so that on a line at x 95 um the macros left M2 and M4 for horizontal wires only from y 0 to 6, 34 to 48, 95
# to 111 and 158 to 187 um. Everything between the lanes and pad link in the west and the rest of the block
# crosses there: run clean_98945e9 kept 85 overflows after global routing in the column at x 90 to 98 um, 250
# of them over that FIFO and in the gap above it. Each pair stands centred under its column.
set column_xs [list $field_x \
    [expr {$field_x + 2 * $data_width + $pin_channel + $pair_gap}] \
    [expr {$field_x + 3 * $data_width + 2 * $pin_channel + $pair_gap}] \
    [expr {$field_x + $field_width}]]
set fifo_pair_xs [lmap column_x $column_xs {expr {$column_x + ($data_width - $fifo_pair_width) / 2}}]
set fifo_y [expr {$core_y1 + 4.0}]
for {set slice 0} {$slice < 4} {incr slice} {
    set x [lindex $fifo_pair_xs $slice]
    place_at [lindex $read_fifos $slice] $x $fifo_y MY
    place_at [lindex $write_fifos $slice] [expr {$x + $fifo_width + $fifo_channel}] $fifo_y R0
}

# Root store and walker macros on the east edge, pins facing west
set edge_gap 2.0
set y [expr {$upper_row_y}]
foreach inst [macros_of fakeram7_128x64] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_at $inst [expr {$core_x2 - $edge_gap - $width}] $y R0
    set y [expr {$y + $height + 4.0}]
}
set y [expr {$lower_row_y + $data_height}]
foreach inst [macros_of fakeregfile_32x46] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    place_at $inst [expr {$core_x2 - $edge_gap - $width}] $y R0
    set y [expr {$y - 4.0}]
}

# Keep-out: hard placement blockage, M1 to M4 obstructions, and rows cut so that no rail crosses it
# Rows are cut 0.5 um wider than the keep-out, since the grid generator drops the rail vias next to an obstruction.
set blockage [odb::dbBlockage_create $block [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]]
foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}
odb::dbStringProperty_create $block keepout_um [join $keepout " "]

set site_dbu [um $site_width]
set cut_margin 0.5
set cut_x1 [um [expr {$keepout_x1 - $cut_margin}]]
set cut_y1 [um [expr {$keepout_y1 - $cut_margin}]]
set cut_x2 [um [expr {$keepout_x2 + $cut_margin}]]
set cut_y2 [um [expr {$keepout_y2 + $cut_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set left_end [expr {($cut_x1 - $x1) / $site_dbu}]
    set right_start [expr {$x1 + (($cut_x2 - $x1 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x1 $y1 $orientation HORIZONTAL $left_end $site_dbu
    odb::dbRow_create $block ${name}_east $site $right_start $y1 $orientation HORIZONTAL \
        [expr {($x2 - $right_start) / $site_dbu}] $site_dbu
}

# Pins by interface, spread evenly along their edge in this order
proc bus {name high} {
    set names {}
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc bus_slice {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set north_pins [concat req_valid req_ready [bus req_data 127] core_clk core_rst_n rsp_valid rsp_ready [bus rsp_data 63]]
set west_pins [concat aes_req_valid aes_req_ready [bus aes_req_key 5] [bus aes_req_data 127] \
    aes_pad_valid aes_pad_ready [bus aes_pad_data 63]]
# South pins
# Each slice's read and write data stand over the channel of its FIFO pair, read data on the read FIFO's
# side. Spread evenly along the edge, they lay about 25 um east of their pair, and those wires crossed the
# write FIFOs on M6 or under them: 3,200 of the 4,236 global-route overflows of run route_76f4bff lay there.
set south_west_pins [concat axi_awvalid axi_awready [bus axi_awid 3] [bus axi_awaddr 39] [bus axi_awlen 7] [bus axi_awsize 2] \
    [bus axi_awburst 1] axi_wvalid axi_wready axi_wlast [bus axi_wstrb 31] axi_bvalid axi_bready [bus axi_bid 3] [bus axi_bresp 1]]
set south_east_pins [concat axi_rvalid axi_rready [bus axi_rid 3] [bus axi_rresp 1] axi_rlast \
    axi_arvalid axi_arready [bus axi_arid 3] [bus axi_araddr 39] [bus axi_arlen 7] [bus axi_arsize 2] [bus axi_arburst 1]]
set south_clock_pins [list mem_clk mem_rst_n]
set south_pins [concat $south_west_pins $south_east_pins $south_clock_pins]
for {set slice 0} {$slice < 4} {incr slice} {
    lappend south_pins {*}[bus_slice axi_rdata [expr {64 * $slice}] [expr {64 * $slice + 63}]]
    lappend south_pins {*}[bus_slice axi_wdata [expr {64 * $slice}] [expr {64 * $slice + 63}]]
}
set east_pins [list scan_en test_mode]
foreach chain {14 15 0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set track_pitch 0.048
set track_offset 0.012
proc spread_pins {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        if {[$::block findBTerm $name] eq "NULL"} {
            error "floorplan: no port $name"
        }
        set along [expr {$from + $index * $step}]
        set along [expr {$::track_offset + $::track_pitch * round(($along - $::track_offset) / $::track_pitch)}]
        switch $edge {
            north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$::die_height - 0.1}]] -pin_size {0.024 0.2} }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0.1] -pin_size {0.024 0.2} }
            west { place_pin -pin_name $name -layer M4 -location [list 0.1 $along] -pin_size {0.2 0.024} }
            east { place_pin -pin_name $name -layer M4 -location [list [expr {$::die_width - 0.1}] $along] -pin_size {0.2 0.024} }
        }
        incr index
    }
}
spread_pins $north_pins north [expr {0.15 * $die_width}] [expr {0.85 * $die_width}]
spread_pins $west_pins west [expr {0.10 * $die_height}] [expr {0.90 * $die_height}]
spread_pins $south_west_pins south [expr {0.08 * $die_width}] [expr {$field_x - 1.0}]
set last_pair_end [expr {[lindex $fifo_pair_xs 3] + $fifo_pair_width}]
if {$last_pair_end + 1.0 >= 0.92 * $die_width} {
    error "floorplan: no room for the south-east pins east of FIFO pair 3"
}
spread_pins $south_east_pins south [expr {$last_pair_end + 1.0}] [expr {0.92 * $die_width}]
set slice_gap_x [expr {([lindex $fifo_pair_xs 1] + $fifo_pair_width + [lindex $fifo_pair_xs 2]) / 2}]
spread_pins $south_clock_pins south [expr {$slice_gap_x - 1.0}] [expr {$slice_gap_x + 1.0}]
for {set slice 0} {$slice < 4} {incr slice} {
    set pair_x [lindex $fifo_pair_xs $slice]
    set data_pins [concat [bus_slice axi_rdata [expr {64 * $slice}] [expr {64 * $slice + 63}]] \
        [bus_slice axi_wdata [expr {64 * $slice}] [expr {64 * $slice + 63}]]]
    spread_pins $data_pins south $pair_x [expr {$pair_x + $fifo_pair_width}]
}
spread_pins $east_pins east [expr {0.10 * $die_height}] [expr {0.90 * $die_height}]
set placed_pins [llength [concat $north_pins $west_pins $south_pins $east_pins]]
if {$placed_pins != [llength [$block getBTerms]]} {
    error "floorplan: $placed_pins pins placed of [llength [$block getBTerms]]"
}

# Taps and end caps; rows are cut 2 um around the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# B0 region beside the hit registers
# The late change adds about 60 gates and two flops to the hit term, so this area is held at half density.
# The tag macros of ways 0 and 1 and those of ways 2 and 3 face each other across the keep-out, so the hit
# term's inputs meet beside it. The region lies against whichever side of the keep-out has room for it.
set b0_width 25.0
set b0_height 12.0
set macro_halo 2.0
set b0_y1 [expr {$keepout_y - $b0_height / 2}]
set b0_y2 [expr {$b0_y1 + $b0_height}]
set west_limit $core_x1
set east_limit $core_x2
foreach inst $tag_macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    if {$x2 <= $keepout_x1} {
        set west_limit [expr {max($west_limit, $x2)}]
    } elseif {$x1 >= $keepout_x2} {
        set east_limit [expr {min($east_limit, $x1)}]
    }
}
set b0_gap [expr {$cut_margin + 0.5}]
if {$keepout_x1 - $b0_gap - $west_limit >= $b0_width} {
    set b0_x2 [expr {$keepout_x1 - $b0_gap}]
    set b0_x1 [expr {$b0_x2 - $b0_width}]
} elseif {$east_limit - $keepout_x2 - $b0_gap >= $b0_width} {
    set b0_x1 [expr {$keepout_x2 + $b0_gap}]
    set b0_x2 [expr {$b0_x1 + $b0_width}]
} else {
    error "floorplan: no room for the B0 region beside the keep-out"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [um $b0_x2] && [$box xMax] > [um $b0_x1] && [$box yMin] < [um $b0_y2] && [$box yMax] > [um $b0_y1]} {
            error "floorplan: the B0 region overlaps [$inst getName]"
        }
    }
}
set b0_region [list $b0_x1 $b0_y1 $b0_x2 $b0_y2]
set b0_blockage [odb::dbBlockage_create $block {*}[lmap value $b0_region {um $value}]]
$b0_blockage setMaxDensity 50
odb::dbStringProperty_create $block b0_region_um [join $b0_region " "]

write_db $build_dir/2_1_floorplan.odb
