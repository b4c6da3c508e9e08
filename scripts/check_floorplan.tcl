# Autoharp-NAT floorplan check

set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/4_place.odb"}]
set place_report [expr {[info exists ::env(PLACE_REPORT)] ? $::env(PLACE_REPORT) : "$build_dir/reports/4_place.rpt"}]
set num_ways [expr {[info exists ::env(NUM_WAYS)] ? $::env(NUM_WAYS) : 4}]

set failures 0
proc result {name pass detail} {
  puts [format "%s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "Floorplan check failed: $::failures check(s)"
    exit 1
  }
  puts "Floorplan check passed"
  exit 0
}

# Take a target from the build's floorplan settings
# An empty setting counts as unset, as in the flow scripts, so that A0 keeps its own targets.
proc target {name default low high} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return [list $default "A0's, $name unset"]
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value <= $low || $value > $high} {
    result settings 0 "$name=$value is not a number above $low and up to $high"
    finish
  }
  return [list $value "$name=$value"]
}

# Targets
# FLOORPLAN_UTILIZATION is a fraction, as the floorplan script takes it.
lassign [target FLOORPLAN_UTILIZATION 0.53 0.0 1.0] utilization_setting utilization_source
lassign [target FLOORPLAN_ASPECT 1.5 0.0 100.0] target_aspect aspect_source
set target_utilization [expr {100.0 * $utilization_setting}]
set utilization_tolerance 1.0
set aspect_tolerance 0.02
puts [format "Targets: utilization %g%% +- %g (%s), aspect %g +- %g (%s)" \
  $target_utilization $utilization_tolerance $utilization_source $target_aspect $aspect_tolerance $aspect_source]

# Layout rules
set channel 14.0
set flush_tolerance 0.27
set top_signal_layer 7
set supply_layer M9

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the databases
foreach path [list $floorplan_db $place_db] {
  if {![file readable $path]} {
    result database 0 "$path is missing"
    finish
  }
}
puts "Reading $floorplan_db"
set floorplan [load_block $floorplan_db]
puts "Reading $place_db"
set block [load_block $place_db]
set dbu [$block getDbUnitsPerMicron]

# Check utilization at the floorplan
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of %.1f um2 (cells %.1f, macros %.1f), target %g +- %g" \
    $utilization $core_area $cell_area $macro_area $target_utilization $utilization_tolerance]

# Check the aspect ratio
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
result aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, west to east over south to north %.3f, target %g +- %g" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect $target_aspect $aspect_tolerance]

# Find the macros by name
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_key_table.*g_way\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> column member]} {
    set table key
  } elseif {[regexp {u_conn_table.*g_row\\?\[(\d+)\\?\].*g_col\\?\[(\d+)\\?\]} $name -> member column]} {
    set table record
  } else {
    lappend unknown $name
    continue
  }
  dict set macros "$table $column $member" $inst
}
set expected [expr {2 * $num_ways + 8}]
result macro_count [expr {[dict size $macros] == $expected && [llength $unknown] == 0}] \
  "[dict size $macros] of $expected found by name, [llength $unknown] unknown"

# Check rows, orientations and pin sides of every pair
set orientations {south {MY R0} north {R180 MX}}
set bad_macros {}
dict for {key inst} $macros {
  lassign $key table column member
  set row [expr {$column < 2 ? "north" : "south"}]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set problems {}
  set expected_orientation [lindex [dict get $orientations $row] $member]
  if {[$inst getOrient] != $expected_orientation} {
    lappend problems "orientation [$inst getOrient], expected $expected_orientation"
  }
  if {$row == "north" && ($uy > $core_uy + 0.001 || $core_uy - $uy > $flush_tolerance)} {
    lappend problems [format "top at %.3f, core edge at %.3f" $uy $core_uy]
  }
  if {$row == "south" && ($ly < $core_ly - 0.001 || $ly - $core_ly > $flush_tolerance)} {
    lappend problems [format "bottom at %.3f, core edge at %.3f" $ly $core_ly]
  }
  if {[lsearch {PLACED NONE UNPLACED} [$inst getPlacementStatus]] >= 0} {
    lappend problems "status [$inst getPlacementStatus]"
  }

  # Locate the signal pins and the clock pin
  set pin_x {}
  set clock_y {}
  foreach iterm [$inst getITerms] {
    if {[lsearch {SIGNAL CLOCK} [[$iterm getMTerm] getSigType]] < 0} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[[$iterm getMTerm] getName] == "clk"} {
      set clock_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
  }
  set pin_west [tcl::mathfunc::min {*}$pin_x]
  set pin_east [tcl::mathfunc::max {*}$pin_x]
  if {$member == 0 && ($ux - $pin_west > 1.0)} {
    lappend problems [format "pins not on the east edge (%.3f to %.3f)" $pin_west $pin_east]
  }
  if {$member == 1 && ($pin_east - $lx > 1.0)} {
    lappend problems [format "pins not on the west edge (%.3f to %.3f)" $pin_west $pin_east]
  }
  if {$clock_y == ""} {
    lappend problems "no clk pin"
  } elseif {($row == "north") != ($clock_y - $ly < $uy - $clock_y)} {
    lappend problems [format "clk at y %.3f, away from the corridor" $clock_y]
  }

  # Compare with the partner across the channel
  if {$member == 0 && [dict exists $macros "$table $column 1"]} {
    set partner [[dict get $macros "$table $column 1"] getBBox]
    set gap [expr {[um [$partner xMin]] - $ux}]
    if {abs($gap - $channel) > 0.01 || [$partner yMin] != [$box yMin]} {
      lappend problems [format "channel to its partner %.3f um" $gap]
    }
  }
  if {[llength $problems] > 0} {
    lappend bad_macros "[$inst getName]: [join $problems {, }]"
  }
}
result macro_pairs [expr {[dict size $macros] > 0 && [llength $bad_macros] == 0}] \
  "[dict size $macros] macros in rows, orientations and pairs"
foreach line $bad_macros {
  puts "     $line"
}

# Check that channels under 14 um are blocked
# A gap counts as blocked when a hard blockage covers it, or no row reaches it, and no cell sits in it.
proc covered {block x1 y1 x2 y2} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $x1 + 0.001 && [um [$box yMin]] <= $y1 + 0.001 \
        && [um [$box xMax]] >= $x2 - 0.001 && [um [$box yMax]] >= $y2 - 0.001} {
      return 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 && [um [$box yMin]] < $y2 && [um [$box yMax]] > $y1} {
      return 0
    }
  }
  return 1
}
proc occupied {block x1 y1 x2 y2} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $x2 - 0.001 && [um [$box xMax]] > $x1 + 0.001 \
        && [um [$box yMin]] < $y2 - 0.001 && [um [$box yMax]] > $y1 + 0.001} {
      return 1
    }
  }
  return 0
}
set gaps {}
foreach row {north south} {
  set boxes {}
  dict for {key inst} $macros {
    if {([lindex $key 1] < 2) == ($row == "north")} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$row == "north" && $core_uy - $uy > 0.001 && $core_uy - $uy < $channel} {
      lappend gaps [list $lx $uy $ux $core_uy]
    }
    if {$row == "south" && $ly - $core_ly > 0.001 && $ly - $core_ly < $channel} {
      lappend gaps [list $lx $core_ly $ux $ly]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$gap > 0.001 && $gap < $channel - 0.001} {
      lappend gaps [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] \
        [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
    }
  }
  if {[llength $boxes] > 0} {
    if {[lindex $boxes 0 0] - $core_lx > 0.001 && [lindex $boxes 0 0] - $core_lx < $channel} {
      lappend gaps [list $core_lx [lindex $boxes 0 1] [lindex $boxes 0 0] [lindex $boxes 0 3]]
    }
    if {$core_ux - [lindex $boxes end 2] > 0.001 && $core_ux - [lindex $boxes end 2] < $channel} {
      lappend gaps [list [lindex $boxes end 2] [lindex $boxes end 1] $core_ux [lindex $boxes end 3]]
    }
  }
}
set open_gaps {}
foreach gap $gaps {
  if {![covered $block {*}$gap] || [occupied $block {*}$gap]} {
    lappend open_gaps [format "%.3f %.3f %.3f %.3f" {*}$gap]
  }
}
result narrow_channels [expr {[llength $open_gaps] == 0}] \
  "[llength $gaps] gaps under $channel um, [llength $open_gaps] open"
foreach gap $open_gaps {
  puts "     open gap $gap"
}

# Check pin sides by interface
set die [$block getDieArea]
set sides {hdr_in_* west core_ready west hdr_out_* east ahb_* north clk_* north rst_* north scan_* north}
set misplaced {}
set counts {west 0 east 0 north 0 south 0}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  if {$type == "POWER" || $type == "GROUND"} {
    continue
  }
  set expected_side ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected_side $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      if {$side != $expected_side} {
        lappend misplaced "$name on $side, expected [expr {$expected_side == {} ? {no port of this name} : $expected_side}]"
      } else {
        dict incr counts $side
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], [llength $misplaced] misplaced"
foreach line [lrange $misplaced 0 19] {
  puts "     $line"
}

# Check the clock entry points
set key_east 0.0
set record_west 1e9
set record_east 0.0
dict for {key inst} $macros {
  set box [$inst getBBox]
  if {[lindex $key 0] == "key"} {
    set key_east [expr {max($key_east, [um [$box xMax]])}]
  } else {
    set record_west [expr {min($record_west, [um [$box xMin]])}]
    set record_east [expr {max($record_east, [um [$box xMax]])}]
  }
}
proc pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [llength [$bterm getBPins]] == 0} {
    return -1
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set clock_x [pin_x $block clk_core]
set fabric_x [pin_x $block clk_fabric]
result clock_pins [expr {$clock_x > $key_east && $clock_x < $record_west && $fabric_x > $record_east}] \
  [format "clk_core at x %.2f (spine %.2f to %.2f), clk_fabric at x %.2f (east band from %.2f)" \
    $clock_x $key_east $record_west $fabric_x $record_east]

# Check the signal routing layers
set settings {}
foreach script [glob -nocomplain $root/flow/*.tcl] {
  set stream [open $script]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings [list [file tail $script] $arguments]
    }
  }
  close $stream
}
set layer_problems $high_pins
foreach setting $settings {
  lassign $setting script arguments
  foreach {option range} $arguments {
    if {![regexp {^M(\d+)-M(\d+)$} $range -> bottom top]} {
      lappend layer_problems "$script: $option $range not read"
    } elseif {$top > $top_signal_layer} {
      lappend layer_problems "$script: $option $range"
    }
  }
}
result routing_layers [expr {[llength $settings] > 0 && [llength $layer_problems] == 0}] \
  "[llength $settings] set_routing_layers in flow/, signal top M$top_signal_layer, [llength $layer_problems] problems"
foreach line $layer_problems {
  puts "     $line"
}

# Check the supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_$net_name [expr {$layers == $supply_layer}] \
    "pins on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}], expected $supply_layer"
}

# Check that functional flops are scan flops
# Synchronizer flops stay plain. They are the flops that match the keep pattern of the synthesis
# settings, and the asynchronous-reset flops that sample one of them through at most three buffers
# or inverters, because a later stage takes the name of the wire it drives in the parent module.
proc samples_synchronizer {inst pattern} {
  set iterm [$inst findITerm D]
  if {$iterm == "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
    if {[string match $pattern [$net getName]]} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver == "" || [string match $pattern [$driver getName]]} {
      return [expr {$driver != ""}]
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set stream [open $root/flow/config.tcl]
set config [read $stream]
close $stream
if {![regexp {set\s+scan_keep_pattern\s+(\S+)} $config -> keep_pattern]} {
  result scan_flops 0 "scan_keep_pattern not found in flow/config.tcl"
} else {
  set scan 0
  set kept 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      continue
    }
    set name [$inst getName]
    if {[string match $keep_pattern $name] \
        || ([string match DFFASR* $master] && [samples_synchronizer $inst $keep_pattern])} {
      incr kept
    } elseif {[string match SDFH* $master]} {
      incr scan
    } else {
      lappend plain "$name ($master)"
    }
  }
  result scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, $kept synchronizer flops (keep pattern $keep_pattern), [llength $plain] plain"
  foreach line [lrange $plain 0 9] {
    puts "     $line"
  }
}

# Read the placement report
set figures {}
if {[file readable $place_report]} {
  set stream [open $place_report]
  set text [read $stream]
  close $stream
  foreach {label pattern} {
    cells {placed cells: (\d+)}
    utilization {utilization pct: ([\d.]+)}
    density {placeable density pct: ([\d.]+)}
    slack {worst slack max (-?[\d.]+)}
  } {
    if {[regexp $pattern $text -> value]} {
      dict set figures $label $value
    }
  }
}
result place_report [expr {[dict size $figures] == 4}] \
  [expr {[dict size $figures] == 4 ? [format "%d cells, utilization %.2f%%, placeable density %.2f%%, worst slack %s ps" \
    [dict get $figures cells] [dict get $figures utilization] [dict get $figures density] [dict get $figures slack]] \
    : "$place_report lacks a figure ([dict keys $figures] read)"}]

finish
