# Autoharp-NAT global routing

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
apply_routing_adjustments

# Route globally
# Overflow stops the run here, before the long detailed route.
pin_access
global_route -congestion_report_file $build_dir/reports/6_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $build_dir/reports/6_route.rpt
set stream [open $report w]
report_corner_slack "global route" $stream
close $stream

# Repair slew and load on global-route wires
# The incremental route takes in only the nets that the repair and legalization touched.
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set stream [open $report a]
report_corner_slack "after slew repair" $stream
close $stream

# Repair setup, then hold, on global-route wires
# Hold keeps 10 ps to spare for the change from these wires to the extracted ones, which
# was 4 to 13 ps in r11 once the clocks were routed on M4 to M7.
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
# Keep the repaired routes for the detailed router
# The incremental route may leave a few edges over capacity (GRT-0116 in r12), which the
# detailed router clears. A whole route here would route every net afresh: in r13 it moved
# the clock nets enough to take setup from +0.0 to -114.0 ps and hold at FF from +10.1 to
# -25.8 ps after the repair.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_global_route_repair_congestion.rpt
estimate_parasitics -global_routing
set stream [open $report a]
report_corner_slack "after repair" $stream
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $build_dir/6_1_grt.odb

