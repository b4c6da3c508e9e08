# Autoharp-NAT timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_loop_margin
apply_platform_settings
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build_dir/reports

# Write worst slack at each corner to the log and the report
proc report_corner_slack {stage stream} {
  foreach corner $::corners {
    set line [format "%-16s %s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold tns %9.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
    puts $line
    puts $stream $line
  }
}

# Extract the routed wires
# Each corner reads the parasitics under its own name, or the fast corner keeps estimated wires.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/6_eco.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/6_eco.spef
  }
}

# Read the extracted wires and route every net globally
# The repair takes its changed nets' wires from global routes, so the session needs a global
# route of the whole design (RSZ-0074 without it). A placement estimate cannot stand in on a
# routed design (EST-0104).
extract_routed
set report $build_dir/reports/6_eco.rpt
set stream [open $report w]
report_corner_slack "routed" $stream
close $stream
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
remove_fillers
global_route

# Note the cells and sizes before the repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair and legalize
# Existing cells are locked during legalization, so that only new and resized cells move
# and the wires of every other net stay as routed.
global_route -start_incremental

# Buffer the inputs and repair slew
# Sign-off wants a buffer between every switching input and its logic. Case analysis holds
# scan_en and scan_mode, which buffer_ports and repair_design would otherwise skip.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup and hold
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 8
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Remove the wires of the nets whose pins changed or moved
set changed_nets [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] != [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $added cells added, $resized resized, [dict size $changed_nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1
write_db $build_dir/6_eco_drt.odb
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Report slack on the new wires
write_db $build_dir/6_eco.odb
extract_routed
set stream [open $report a]
puts $stream "ECO: $added cells added, $resized resized, [dict size $changed_nets] nets routed again"
report_corner_slack "after ECO" $stream
close $stream
