# Power grid: M1/M2 rails, M5/M6 straps, M7 to M9 mesh with the M9 straps as the supply pins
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
# Each rail has an M7, M8 and M9 strap every 6.25 um. With the M7 straps only under the M9 straps every 25 um,
# the M6 straps carried the current sideways for up to 12.5 um, and the drop reached 9.6%. M8 and M9 carry no
# signals, and M7 had signals on 11% of its tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.581 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the generator's own keep V6 to V8 spacing legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins are M4 rails, joined by the M5 straps above them
# The register files draw 5 to 5.5 mW each on 6 to 8 um of width, and their M4 rails are too thin to carry that
# sideways to the core's M5 straps 5.4 um apart: they get M5 straps of their own every 1.08 um.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_64x28 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build_dir/2_floorplan.odb
