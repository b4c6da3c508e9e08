# Autoharp-NAT final views and reports

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_platform_settings

# Write the database and the DEF
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def

# Write the netlist without taps and fillers
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/7_final.v

# Extract parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. Each corner
# must read it under its own name, or the fast corner keeps estimated wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_final.spef
}

# Report slack at each corner
file mkdir $build_dir/reports
set report $build_dir/reports/7_final.rpt
set stream [open $report w]
foreach corner $corners {
  set line [format "final %s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold tns %9.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  puts $line
  puts $stream $line
}

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set tap_count 0
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { incr tap_count }
    CORE_SPACER { incr filler_count }
    default {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
  }
}

# Count the router's violations
set violations 0
set drc_report $build_dir/reports/6_eco_drc.rpt
if {[file exists $drc_report]} {
  set drc_stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $drc_stream]]
  close $drc_stream
}

puts $stream "placed cells: $cell_count"
puts $stream "tap cells: $tap_count"
puts $stream "filler cells: $filler_count"
puts $stream [format "cell area um2: %.1f" $cell_area]
puts $stream [format "macro area um2: %.1f" $macro_area]
puts $stream [format "core area um2: %.1f" $core_area]
puts $stream [format "utilization pct: %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $stream "router violations: $violations"
close $stream

# Report clocks and paths
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Show the report and the cell usage
set stream [open $report]
puts [read $stream]
close $stream
report_cell_usage
