# Autoharp-NAT ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_loop_margin
apply_platform_settings
set_routing_layers -signal M2-M7 -clock M4-M7
apply_routing_adjustments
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

# Read the extracted wires
extract_routed
set report $build_dir/reports/6_eco.rpt
set stream [open $report w]
report_corner_slack "routed" $stream
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report

# Note the cells, sizes and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted wires
# Only the nets that the repair touches get new global routes, and every other net keeps
# its guides and wires. A global route of the whole design here gave every net new guides
# over its old wires in r11, and the detailed route then stood at 665,386 violations.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# A locked neighbour can leave a new cell no legal site (DPL-0036 in a trial), and then
# every cell may move, and the moved ones are routed again below.
set legal [expr {![catch {detailed_placement}]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {!$legal} {
  detailed_placement
}
check_placement -verbose

# Remove the wires of the nets whose pins changed or moved
set changed_nets [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] != [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 2] != [$inst getLocation]} {
    incr moved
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

# Route the nets of the cells beside them again as well
# The detailed router rips up neighbours of a new cell and, in a trial, left some of them
# open (DRT-0206, pins not visited). Nets with a pin within 3 um of a changed cell lose
# their wires too and are routed again on their old guides.
set halo [expr {3 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach window $boxes {
    lassign $window x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
          dict set changed_nets [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary "ECO: $added cells added, $resized resized, $moved moved, [dict size $changed_nets] nets routed again ($neighbours beside them)"
puts $summary

# Route the changed nets
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_eco_congestion.rpt
if {[dict size $changed_nets] > 0} {
  detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1
} else {
  file copy -force $build_dir/reports/6_route_drc.rpt $build_dir/reports/6_eco_drc.rpt
}
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build_dir/6_eco.odb

# Report slack on the new wires
extract_routed
set stream [open $report a]
puts $stream $summary
report_corner_slack "after ECO" $stream
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report
