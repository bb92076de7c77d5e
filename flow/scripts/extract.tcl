# Parasitics of a routed database, in a session of its own
# Extraction rewrites the wires of the database it reads (their encoded length fell from 14.6M to 6.4M on
# run route_fieldhalves), and detailed routing in the same session then took every net for new.
source [file join [file dirname [info script]] load.tcl]
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
