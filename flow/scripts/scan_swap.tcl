# Scan flops: swap each plain flop for its SDFH twin by odb
# The stock scan_replace crashes on this kit. Synchroniser stages stay plain and join no chain.
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string match *sync_first* $name] || [string match *sync_second* $name]} {
        incr kept
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
        [$scan_flop findITerm QN] connect $output_net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchroniser flops kept"

write_db $build_dir/2_2_scan_swap.odb
