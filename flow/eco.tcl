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

# Read the extracted wires
# The routed database was extracted in a session of its own (flow/eco_extract.tcl),
# because extraction drops the router's patches. Each corner reads the parasitics under
# its own name, or the fast corner keeps estimated wires.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_route.spef
}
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

# Move stray clock pins and delay early port registers
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_nets [move_stray_clock_pins $cts_stray_distance_um]
delay_early_port_registers clk_core 8 BUFx4f_ASAP7_75t_L

# Repair slew with the hold buffers barred
# The hold buffers are freed for hold repair only. Left free here, repair_design takes
# them as repeaters: r14's worst slew at sign-off (344 ps at SS) was on net14933, which
# the ECO's own repeater wire14934, an HB1xp67 beside the driver, drove over 100 um.
# The margin of 10% covers the flow's extraction against sign-off's, which read that
# net within 1 ps of each other in r14.
set_dont_use $pnr_dont_use_exceptions
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_use $pnr_dont_use_exceptions

# Move the new repeaters along their nets
# On a routed database repair_design has no route to place repeaters along, and puts
# them beside their driver (r15, and a trial on r13's database: wire14936 stood 9 um
# from its driver with 90 um of wire behind it), where they leave the long wire's slew
# as it was. Each new repeater goes halfway between its driver's pin and the centre of
# its loads' pins, upstream repeaters first, and legalization below finds it a site.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc move_new_repeaters {block before min_distance_um} {
  set pending {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {^(wire|load_slew)} [$inst getName]]} {
      lappend pending $inst
    }
  }
  set moved 0
  set min_distance [expr {$min_distance_um * [$block getDbUnitsPerMicron]}]
  for {set round 0} {$round < 10 && [llength $pending] > 0} {incr round} {
    set waiting {}
    foreach inst $pending {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [lsearch -exact $pending [$driver getInst]] >= 0} {
        lappend waiting $inst
        continue
      }
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [pin_xy $iterm] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
      if {$driver eq "" || $loads == 0} {
        continue
      }
      lassign [pin_xy $driver] driver_x driver_y
      set centre_x [expr {$sum_x / $loads}]
      set centre_y [expr {$sum_y / $loads}]
      if {hypot($centre_x - $driver_x, $centre_y - $driver_y) > $min_distance} {
        $inst setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
        incr moved
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      error "new repeaters drive each other in a loop: [llength $waiting] left"
    }
    set pending $waiting
  }
  puts "ECO: $moved new repeaters moved halfway to their loads"
}
move_new_repeaters $block $before 20
set stream [open $report a]
puts $stream "after slew repair, before routing (new nets have no parasitics)"
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report
# Keep the registers' masters in the setup repair (ECO_KEEP_REGISTERS)
# A register that the repair resizes gets its clock leaf routed again below, and the
# detailed router may give the leaf a longer chain than the main route did. In the compact
# derivative's trial run r23, the upsizing of seed_conn[1]_reg from x1 to x4 had its leaf
# routed again, and the leaf's far flops went from 40.7 to 61.9 ps of clock slew at TT
# against the 60 ps limit. With the setting, registers and macros are held for the setup
# repair, which then sizes and buffers their fan-out instead; in a trial on r23's routed
# database the repair reached the same estimated worst slack (+5.9 ps). The hold repair
# buffers ahead of register inputs and takes them free again. At 0 (A0's) the repair may
# size registers as in the released builds.
set keep_registers [flow_setting ECO_KEEP_REGISTERS 0]
if {$keep_registers} {
  set kept_registers [all_registers -cells]
  set_dont_touch $kept_registers
  puts "ECO: [llength $kept_registers] registers held in the setup repair"
}
# The setup margin (ECO_SETUP_MARGIN, 5 ps as in A0) covers what the new nets lose once
# routed, since the repair sees them without parasitics. With the registers held, the
# repair buffers and clones more, and in r23 the estimated +5.9 ps came out at -4.4 ps
# after the route. On r23's routed database a margin of 25 ps reached +25.1 ps estimated
# with 163 cells resized (121 of them in Vt only) and three cloned.
set setup_margin [flow_setting ECO_SETUP_MARGIN 5]
# Hold the drivers of large nets in the setup repair (ECO_HOLD_FANOUT)
# A net whose driver is resized loses its wires below and is routed again with every
# other wire held. In release run r26 the repair upsized place6175 (BUFx10 to BUFx12f),
# and its net of 73 loads came back from that route with 555 ps of slew at its far pins
# and a wire delay of 237 ps into u_tracker.t1_older[225]: -64.9 ps at SS after the ECO,
# where the repair had estimated +25.1. With the setting, each net of more than that many
# loads keeps its driver and its wires through the setup repair, which then works on the
# rest of the path. At 0 (A0's) no net is held.
set hold_fanout [flow_setting ECO_HOLD_FANOUT 0]
set held_drivers {}
set held_nets {}
if {$hold_fanout > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] - 1 <= $hold_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held_drivers [sta::find_instance [[$iterm getInst] getName]]
      }
    }
    lappend held_nets [sta::find_net [$net getName]]
  }
  set_dont_touch $held_drivers
  set_dont_touch $held_nets
  puts "ECO: [llength $held_nets] nets of more than $hold_fanout loads held with [llength $held_drivers] drivers in the setup repair"
}
# Size cells only in the setup repair (ECO_SETUP_SIZING_ONLY)
# A clone or a buffer makes a net that the repair sees without parasitics, since only
# the routed nets were extracted. In trial r27 the repair cloned place5647 and placed
# clone15369 beside its loads, 128 um from the driver; the new net had 150 ps of wire
# delay once routed, and the estimated +25.1 ps came out at -1.4 ps. With the setting the
# repair sizes cells and swaps their Vt only, and removes no buffer. At 0 (A0's) it may
# also buffer, clone and remove buffers, as in the released builds.
set repair_options {}
if {[flow_setting ECO_SETUP_SIZING_ONLY 0]} {
  set repair_options {-skip_gate_cloning -skip_buffering -skip_buffer_removal}
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap {*}$repair_options
if {$keep_registers} {
  unset_dont_touch $kept_registers
}
if {$hold_fanout > 0} {
  unset_dont_touch $held_drivers
  unset_dont_touch $held_nets
}
repair_timing -hold -hold_margin 5

# Keep the wires of cells that changed only their Vt (ECO_KEEP_VT_WIRES)
# A cell swapped to a master of the same footprint, the same size with every pin and
# every obstruction on a metal or via layer in the same shapes (the Vt implant layers
# differ), stays where it is and its wires still reach its pins, so its nets need no
# new route. In r26 the repair changed 102 cells in Vt only, and their nets were routed
# again with the rest. At 0 (A0's) every resized cell is legalized and routed again.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] {*}[metal_box $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer != "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS {*}[metal_box $box]]
    }
  }
  return [lsort $shapes]
}
proc metal_box {box} {
  set layer [$box getTechLayer]
  return [list [expr {$layer == "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_vt_wires [flow_setting ECO_KEEP_VT_WIRES 0]
set vt_swapped [dict create]
if {$keep_vt_wires} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master == [[$inst getMaster] getName]} {
      continue
    }
    if {[master_shapes [$db findMaster $old_master]] == [master_shapes [$inst getMaster]]} {
      dict set vt_swapped $name 1
    }
  }
  puts "ECO: [dict size $vt_swapped] cells changed in Vt only keep their place and wires"
}

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $vt_swapped $name] || ([dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName])} {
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
    if {[dict exists $vt_swapped $name] && [lrange [dict get $before $name] 1 2] == [$inst getLocation]} {
      continue
    }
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

foreach name $clock_nets {
  dict set changed_nets $name [$block findNet $name]
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set summary "ECO: $added cells added, $resized resized, $moved moved, [dict size $changed_nets] nets routed again"
puts $summary

# Route the changed nets
# The detailed router keeps every net that still has its wires in its first passes and
# routes only those without. It can still stop on an untouched net beside a new cell:
# DRT-1231 (a pin without an access point) or DRT-0206 (a net left open, its name on the
# console). Those nets lose their wires too, and the route runs again, at most three times.
# The console is the file that make writes the session's output to (ECO_CONSOLE).
proc broken_nets {console offset} {
  set stream [open $console r]
  seek $stream $offset
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    dict set nets $name 1
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_eco_congestion.rpt
set console [expr {[info exists ::env(ECO_CONSOLE)] ? $::env(ECO_CONSOLE) : ""}]
set routes 0
if {[dict size $changed_nets] > 0} {
  while 1 {
    incr routes
    set offset [expr {$console != "" && [file exists $console] ? [file size $console] : 0}]
    if {![catch {detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -verbose 1} message]} {
      break
    }
    if {$routes >= 3 || $console == ""} {
      error "ECO detailed route failed in route $routes: $message"
    }
    set again [broken_nets $console $offset]
    if {[llength $again] == 0} {
      error "ECO detailed route failed in route $routes and named no net: $message"
    }
    foreach name $again {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "ECO detailed route named net $name, which the database does not hold"
      }
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set changed_nets $name $net
    }
    puts "ECO route $routes stopped with $message: [llength $again] more nets lose their wires"
  }
} else {
  file copy -force $build_dir/reports/6_route_drc.rpt $build_dir/reports/6_eco_drc.rpt
}
set summary "$summary; detailed route runs: $routes, nets routed in all: [dict size $changed_nets]"
puts $summary
check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build_dir/6_eco.odb

# Report slack on the new wires
# The database is written, so extraction may drop the patches of this session's copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
set stream [open $report a]
puts $stream $summary
report_corner_slack "after ECO" $stream
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report
