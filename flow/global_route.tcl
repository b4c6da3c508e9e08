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

# Repair slew again after the last incremental route
# The incremental route gives the nets that it takes in only the capacity that is left. In
# r19's global route the detours put 19 pins over the 320 ps limit, where repair_design had
# left none over 300 ps. The rounds stop once the worst pin is inside the margin or a repair
# changes no cell, because clock nets and the scan enable net, which the constraints hold
# constant, are not repaired here and can keep the worst pin.
proc repair_rerouted_slew {margin rounds stage stream} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set target [expr {(1 - $margin / 100.0) * [sta::max_slew_check_limit]}]
    set worst [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
    puts [format "Slew round %d: worst slew %.1f ps, target %.1f ps" $round $worst $target]
    if {$worst <= $target} {
      break
    }
    set area [rsz::design_area]
    global_route -start_incremental
    repair_design -slew_margin $margin
    detailed_placement
    global_route -end_incremental -allow_congestion
    if {[rsz::design_area] == $area} {
      puts "Slew round $round: no cell changed"
      break
    }
    estimate_parasitics -global_routing
    report_corner_slack "$stage $round" $stream
  }
  if {$rounds > 0} {
    set line [format "%-16s worst slew %.1f ps, %d pins over the limit" $stage \
      [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_violation_count]]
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
# A0 repairs once with a margin of 10%. A derivative can widen the margin for the change
# from these wires to the extracted ones (GRT_SLEW_MARGIN) and repair again after each
# incremental route that follows the timing repair (GRT_SLEW_ROUNDS).
set slew_margin [flow_setting GRT_SLEW_MARGIN 10]
set slew_rounds [flow_setting GRT_SLEW_ROUNDS 0]
if {![string is double -strict $slew_margin] || $slew_margin < 0 || $slew_margin >= 100} {
  utl::error FLW 30 "slew margin '$slew_margin' is not a percentage below 100"
}
if {![string is integer -strict $slew_rounds] || $slew_rounds < 0} {
  utl::error FLW 31 "slew rounds '$slew_rounds' is not a count"
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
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
repair_rerouted_slew $slew_margin $slew_rounds "final slew round" $stream
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $build_dir/6_1_grt.odb

