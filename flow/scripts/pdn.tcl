# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with the M9 straps as the supply pins
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/2_2_scan_swap.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh
# M6 and M8 both run across, so narrow M7 straps under the M9 straps join them.
# The MAC lanes in the west strip draw up to 3 W/mm2, so two more M9 pairs sit between the regular ones there.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.956 -pitch 25.0 -offset 12.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25 -number_of_straps 2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the generator's own keep V6 to V8 spacing legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins are M4 rails, joined by the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build_dir/2_floorplan.odb
