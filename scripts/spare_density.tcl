# Autoharp-NAT spare cell check

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/autoharp_nat"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/4_place.odb"}]

# Targets
set min_share 2.0
set square 25.0
set min_placeable 156.0
set square_flops 1
set square_gates 4
set cluster_radius 10.0
set cluster_gates 30
set cluster_flops 2
set clusters {
  tracker {u_tracker.t2_next_state* u_tracker.t2_action*}
  ctrl {u_ctrl.lookup_en_q* u_ctrl.time_div_q*}
}

set failures 0
proc result {name pass detail} {
  puts [format "%s %-16s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}

# Read the database
if {![file readable $place_db]} {
  result database 0 "$place_db is missing"
  exit 1
}
puts "Reading $place_db"
set db [odb::dbDatabase_create]
odb::read_db $db $place_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Sort the spares
# Tie cells are not counted as spares, and physical cells count on neither side.
set instances 0
set flops {}
set gates {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr instances
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set item [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  switch -glob [$master getName] {
    TIE* {lappend ties $item}
    SDF* {lappend flops $item}
    default {lappend gates $item}
  }
}

# Check the share
set spares [expr {[llength $flops] + [llength $gates]}]
set share [expr {100.0 * $spares / max($instances, 1)}]
result share [expr {$share >= $min_share}] \
  [format "%d spare cells (%d flops, %d gates) in %d instances, %.2f%% (at least %.1f%%)" \
    $spares [llength $flops] [llength $gates] $instances $share $min_share]

# Check the ties and marks
# Every gate input and every flop D must hang on a net driven by a tie cell,
# gates and ties must be dont_touch, and flops must not be. A flop's clock,
# scan enable and scan input belong to the tree and the chain.
set loose {}
foreach item [concat $flops $gates $ties] {
  set inst [lindex $item 0]
  set is_flop [string match SDF* [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch] == $is_flop} {
    lappend loose "[$inst getName] dont_touch [$inst isDoNotTouch]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} {
      continue
    }
    if {$is_flop && [$mterm getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net != "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/[$mterm getName] not tied"
    }
  }
}
result ties [expr {[llength $loose] == 0}] \
  "[llength $loose] faults in [expr {$spares + [llength $ties]}] spare and tie cells"
foreach line [lrange $loose 0 9] {
  puts "     $line"
}

# Collect free row segments
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ly [um [$box yMin]]
  set uy [um [$box yMax]]
  set free [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$oy2 <= $ly || $oy1 >= $uy} {
      continue
    }
    set cut {}
    foreach interval $free {
      lassign $interval x1 x2
      if {$ox2 <= $x1 || $ox1 >= $x2} {
        lappend cut $interval
        continue
      }
      if {$ox1 > $x1} {
        lappend cut [list $x1 $ox1]
      }
      if {$ox2 < $x2} {
        lappend cut [list $ox2 $x2]
      }
    }
    set free $cut
  }
  foreach interval $free {
    lappend segments [list {*}$interval $ly $uy]
  }
}

# Check every square of placeable core
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set columns [expr {int(ceil(($core_ux - $core_lx) / $square - 0.001))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $square - 0.001))}]
array set free_area {}
foreach segment $segments {
  lassign $segment x1 x2 y1 y2
  set row [expr {int(floor(($y1 - $core_ly) / $square))}]
  for {set column [expr {int(floor(($x1 - $core_lx) / $square))}]} {$column < $columns} {incr column} {
    set square_lx [expr {$core_lx + $column * $square}]
    if {$square_lx >= $x2} {
      break
    }
    set width [expr {min($x2, $square_lx + $square) - max($x1, $square_lx)}]
    set key $column,$row
    set free_area($key) [expr {[info exists free_area($key)] ? $free_area($key) + $width * ($y2 - $y1) : $width * ($y2 - $y1)}]
  }
}
array set flop_count {}
array set gate_count {}
foreach kind {flop gate} list [list $flops $gates] {
  foreach item $list {
    lassign $item inst x y
    set key [expr {int(floor(($x - $core_lx) / $square))}],[expr {int(floor(($y - $core_ly) / $square))}]
    incr ${kind}_count($key)
  }
}
set checked 0
set short {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    if {![info exists free_area($key)] || $free_area($key) < $min_placeable} {
      continue
    }
    incr checked
    set square_flop_count [expr {[info exists flop_count($key)] ? $flop_count($key) : 0}]
    set square_gate_count [expr {[info exists gate_count($key)] ? $gate_count($key) : 0}]
    if {$square_flop_count < $square_flops || $square_gate_count < $square_gates} {
      lappend short [format "square %s at (%.1f, %.1f): %d flops, %d gates, %.0f um2 free" $key \
        [expr {$core_lx + $column * $square}] [expr {$core_ly + $row * $square}] \
        $square_flop_count $square_gate_count $free_area($key)]
    }
  }
}
result squares [expr {$checked > 0 && [llength $short] == 0}] \
  [format "%d of %d squares of %.0f um have %d um2 or more of free rows, %d lack %d flop and %d gates" \
    $checked [expr {$rows * $columns}] $square [expr {int($min_placeable)}] [llength $short] $square_flops $square_gates]
foreach line [lrange $short 0 9] {
  puts "     $line"
}

# Check the clusters around the centroid of their logic
foreach {cluster patterns} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    result cluster_$cluster 0 "no instance matches [join $patterns {, }]"
    continue
  }
  set cx [expr {$sum_x / $found}]
  set cy [expr {$sum_y / $found}]
  set near_flops 0
  set near_gates 0
  foreach kind {flop gate} list [list $flops $gates] {
    foreach item $list {
      lassign $item inst x y
      if {hypot($x - $cx, $y - $cy) <= $cluster_radius} {
        incr near_${kind}s
      }
    }
  }
  result cluster_$cluster [expr {$near_gates >= $cluster_gates && $near_flops >= $cluster_flops}] \
    [format "%d gates and %d flops within %.0f um of (%.1f, %.1f), the centroid of %d cells (at least %d and %d)" \
      $near_gates $near_flops $cluster_radius $cx $cy $found $cluster_gates $cluster_flops]
}

if {$failures > 0} {
  puts "Spare check failed: $failures check(s)"
  exit 1
}
puts "Spare check passed"
exit 0
