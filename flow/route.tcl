# Autoharp-NAT routing

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_loop_margin
apply_platform_settings
file mkdir $build_dir/reports

# Write worst slack at each corner to the log and the report
proc report_corner_slack {stage stream} {
  foreach corner $::corners {
    set line [format "%-16s %s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    puts $line
    puts $stream $line
  }
}

# Keep signals below the M8 and M9 power mesh
# Clocks stay on M4 and above, close to the M5 wire that the tree was built for. Routed
# on M2 and M3 too, the tree read about 150 ps more skew at global route than when built.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry the pin access and the short hops, so global routing derates them
# further, which makes it spread those nets before the detailed router meets them.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# Route globally
# Overflow stops the run here, before the long detailed route.
pin_access
global_route -congestion_report_file $build_dir/reports/6_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $build_dir/reports/6_route.rpt
set stream [open $report w]
report_corner_slack "global route" $stream
close $stream

# Repair setup on global-route parasitics
# The incremental route takes in only the nets that the repair and legalization touched.
# Hold is left to the ECO stage on extracted parasitics, because hold repair here routes
# each new buffer's net as it goes and ran for over 20 minutes on the scan paths.
if {[sta::worst_slack_scene SS max] < 0} {
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_global_route_repair_congestion.rpt
  estimate_parasitics -global_routing
  set stream [open $report a]
  report_corner_slack "after repair" $stream
  close $stream
}
write_guides $build_dir/route.guide
write_db $build_dir/6_1_grt.odb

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
