# Autoharp-NAT detailed routing

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_1_grt.odb
apply_platform_settings
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build_dir/reports

# Route in detail
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build_dir/6_2_drt.odb

# Check antennas
# The ASAP7 technology LEF carries no antenna rules, so this check passes by construction.
check_antennas -report_file $build_dir/reports/6_antenna.rpt

# Fill every row
# Filler goes in after routing, because ASAP7 fillers carry only the rails and so cannot
# collide with signal wires. The DRC deck needs every row filled.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect supplies of the new cells
global_connect

write_db $build_dir/6_route.odb
