# Autoharp-NAT extraction of the routed database

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_route.odb

# Extract the routed wires for the ECO
# Extraction drops the router's patches from the wires that it reads, and the detailed
# router then took every routed net for a violation (683,054 at 30% of its first pass
# on r13). The ECO session therefore reads these parasitics and never extracts before
# it routes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
