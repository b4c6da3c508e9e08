# Autoharp-NAT slew clean-up after the ECO stage

source [file join [file dirname [info script]] .. eco spare_eco.tcl]

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/eco_slew
file mkdir $report_dir
eco_open $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_loop_margin
apply_platform_settings

# Read the parasitics that the ECO stage extracted after writing its database
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}

# Note the cells, sizes and places before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew 20% under the limit
# Sign-off extracts the layout afresh and read more slew at SS than this flow's extraction:
# after the ECO stage of r14 it found 9 pins over the 320 ps limit (worst 344 ps) where the
# flow saw none with its 5% margin. Hold and setup are repaired again around the new buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Collect the nets of the changed cells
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
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
set summary "ECO slew: $added cells added, $resized resized, $moved moved, [dict size $eco_state(touched)] nets touched"
puts $summary

# Route the touched nets with every other net held
# The whole-die incremental route of the ECO stage took 76 minutes for 196 nets, and the
# held-wiring session of the respin scripts routes a few dozen nets in minutes.
if {[dict size $eco_state(touched)] > 0} {
  eco_route $report_dir
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build_dir/6_eco_slew.odb

# Report slack and slew on the new wires
# The database is written, so extraction may drop the patches of this session's copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_slew.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco_slew.spef
}
set stream [open $build_dir/reports/6_eco_slew.rpt w]
puts $stream $summary
foreach corner $corners {
  puts $stream [format "%s  setup %7.1f ps  hold %7.1f ps" $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $stream
report_check_types -max_slew -max_capacitance -violators >> $build_dir/reports/6_eco_slew.rpt
