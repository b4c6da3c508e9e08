# Autoharp-NAT placement

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)
apply_loop_margin

# Set wire parasitics and usable cells
apply_platform_settings

# Keep signals below the M8 and M9 power mesh
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Place globally
# The placeable area outside the macros is only about a quarter full, so a target density
# of 0.50 spreads the corridor and the channels, where the macro pins pull the logic, and
# eases the M2 pin access that stopped the first detailed route.
global_placement -timing_driven -routability_driven -density 0.50

# Run the passes that need cell locations
# POST_GLOBAL_PLACE_TCL lists scripts such as scan stitching by location and spare cell insertion.
if {[info exists ::env(POST_GLOBAL_PLACE_TCL)]} {
  foreach script $::env(POST_GLOBAL_PLACE_TCL) {
    puts "Sourcing $script"
    source $script
  }
}

# Buffer every port
# The scan ports are joined by the stitcher above, so the buffers go in after it.
# Case analysis holds scan_en and scan_mode constant, and buffer_ports and repair_design
# would skip them, so it is lifted for both. repair_design then gives their 8,700-pin
# nets a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
check_port_buffers

# Repair slew, load and setup
# The slew margin keeps room for the longer routed wires, which r11 found 120 ps over the
# 320 ps limit on pins that had passed here.
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_count 0
set cell_area 0.0
set tap_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE_WELLTAP"} {
    incr tap_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Write the report
file mkdir $build_dir/reports
set report $build_dir/reports/4_place.rpt
set stream [open $report w]
puts $stream "placed cells: $cell_count"
puts $stream "tap cells: $tap_count"
puts $stream [format "cell area um2: %.1f" $cell_area]
puts $stream [format "macro area um2: %.1f" $macro_area]
puts $stream [format "core area um2: %.1f" $core_area]
puts $stream [format "utilization pct: %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $stream [format "placeable density pct: %.2f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $report]
puts [read $stream]
close $stream

# Write the database and the DEF for the picture
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/4_place_congestion.rpt
