# Autoharp-NAT spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Spare cell choice
# The share is taken above the 2% target, because the clock tree and hold repair
# still add instances after this step.
set spare_square 25.0
set spare_min_placeable 156.0
set spare_share 0.025
set spare_suffix _ASAP7_75t_L
set spare_flop SDFHx1$spare_suffix
set spare_tie TIELOx1$spare_suffix
set spare_gates {}
foreach gate {NAND2x1 NOR2x1 INVx1 AO21x1 OA21x2 AOI21x1 OAI21x1 XOR2x1 BUFx2 NAND3x1 NOR3x1 AND2x2} {
  lappend spare_gates $gate$spare_suffix
}
set cluster_gates 36
set cluster_flops 3
set cluster_tie_fanout 8

# Collect obstacles
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Split rows into free segments
# Rows are already cut around the macros, and the blockages are taken out here.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set free [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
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

# Sum the free row area of a window and find its free point nearest the centre
# A row counts in the window that holds its lower edge.
proc free_window {x1 y1 x2 y2 inset} {
  set area 0.0
  set best {}
  set best_distance 1e9
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  foreach segment $::segments {
    lassign $segment sx1 sx2 sy1 sy2
    if {$sy1 < $y1 || $sy1 >= $y2 || $sx2 <= $x1 || $sx1 >= $x2} {
      continue
    }
    set ix1 [expr {max($sx1, $x1)}]
    set ix2 [expr {min($sx2, $x2)}]
    set area [expr {$area + ($ix2 - $ix1) * ($sy2 - $sy1)}]
    set px1 [expr {max($ix1, $x1 + $inset)}]
    set px2 [expr {min($ix2, $x2 - $inset)}]
    if {$px1 > $px2 || $sy1 < $y1 + $inset || $sy2 > $y2 - $inset} {
      continue
    }
    set px [expr {min(max($cx, $px1), $px2)}]
    set distance [expr {abs($px - $cx) + abs($sy1 - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $sy1]
    }
  }
  return [list $area $best]
}

set spare_count 0
set tie_count 0
set tie_nets {}
set locked {}
set group_count 0

# Create one spare cell at a location
proc add_spare {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 40 "spare cell $master_name is not in the library"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie every signal input of a gate
# A spare flop is clocked by clk_core and takes scan_en like every scan flop,
# and the stitcher puts it on a chain, so that a flop added by a metal-only
# change already sits on a clock leaf and a chain. Only its D is tied.
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] == "CLK"} {
      $iterm connect $::core_clock_net
      continue
    }
    if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} {
      continue
    }
    switch [$mterm getName] {
      SE {$iterm connect $::scan_enable_net}
      SI {}
      default {$iterm connect $net}
    }
  }
}

# Find the nets of the core clock and the scan enable ports
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error FLW 43 "port $name has no net for the spare flops"
  }
  return [$bterm getNet]
}
set core_clock_net [port_net clk_core]
set scan_enable_net [port_net scan_en]

# Place a group of spares around an anchor, one tie cell per group of gates
# The flops are kept free of dont_touch, because the tree builder stops on a
# dont_touch flop (ODB-0370).
proc add_group {prefix x y gates flops tie_fanout} {
  set members {}
  for {set index 0} {$index < $flops} {incr index} {
    lappend members [list flop_$index $::spare_flop]
  }
  for {set index 0} {$index < $gates} {incr index} {
    set gate [lindex $::spare_gates [expr {($index + $::group_count) % [llength $::spare_gates]}]]
    lappend members [list gate_$index $gate]
  }
  incr ::group_count

  set columns [expr {int(ceil(sqrt([llength $members] * 2.0)))}]
  set tie_net NULL
  set position 0
  foreach member $members {
    lassign $member suffix master_name
    if {$position % $tie_fanout == 0} {
      set tie_index [expr {$position / $tie_fanout}]
      set tie_net [odb::dbNet_create $::block ${prefix}_low_$tie_index]
      lappend ::tie_nets $tie_net
      set tie [add_spare ${prefix}_tie_$tie_index $::spare_tie $x $y]
      [$tie findITerm L] connect $tie_net
      lappend ::locked $tie
      incr ::tie_count
    }
    set column [expr {$position % $columns}]
    set row [expr {$position / $columns}]
    set px [expr {$x + ($column - $columns / 2) * 0.8}]
    set py [expr {$y + ($row % 2 ? -1 : 1) * (($row + 1) / 2) * 0.54}]
    set inst [add_spare ${prefix}_$suffix $master_name $px $py]
    tie_inputs $inst $tie_net
    if {![string match flop_* $suffix]} {
      lappend ::locked $inst
    }
    incr ::spare_count
    incr position
  }
}

# Size the spare share
# Welltaps, endcaps and fill are physical cells and count on neither side of the share.
set instance_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr instance_count
  }
}
set spare_target [expr {int(ceil($spare_share * $instance_count / (1.0 - $spare_share)))}]

# Find the squares of placeable core
set squares {}
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_square - 0.001))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $spare_square - 0.001))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x1 [expr {$core_lx + $column * $spare_square}]
    set y1 [expr {$core_ly + $row * $spare_square}]
    set x2 [expr {min($x1 + $spare_square, $core_ux)}]
    set y2 [expr {min($y1 + $spare_square, $core_uy)}]
    set area [lindex [free_window $x1 $y1 $x2 $y2 0.0] 0]
    if {$area >= $spare_min_placeable} {
      lappend squares [list $column $row $x1 $y1 $x2 $y2]
    }
  }
}
puts [format "Spares: %d instances, target %d spare cells, %d of %d squares of %.0f um are placeable" \
  $instance_count $spare_target [llength $squares] [expr {$columns * $rows}] $spare_square]

# Place the clusters beside the tracker next state and the control registers
set clusters {
  tracker {u_tracker.t2_next_state* u_tracker.t2_action*}
  ctrl {u_ctrl.lookup_en_q* u_ctrl.time_div_q*}
}
foreach {cluster patterns} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 41 "no instance matches [join $patterns {, }] for the $cluster spare cluster"
  }
  set cx [expr {$sum_x / $found}]
  set cy [expr {$sum_y / $found}]
  set anchor [lindex [free_window [expr {$cx - 10}] [expr {$cy - 10}] [expr {$cx + 10}] [expr {$cy + 10}] 3.0] 1]
  if {$anchor == {}} {
    utl::error FLW 42 [format "no free row within 10 um of the $cluster centroid (%.2f, %.2f)" $cx $cy]
  }
  add_group spare_$cluster {*}$anchor $cluster_gates $cluster_flops $cluster_tie_fanout
  puts [format "  cluster %-8s centroid of %d cells at (%.2f, %.2f), spares at (%.2f, %.2f)" \
    $cluster $found $cx $cy {*}$anchor]
}

# Share the rest over the squares
# Each square is split into quarters with a group each, so that a spare is never
# more than about 12 um from any cell of the square.
set per_square [expr {int(ceil(double($spare_target - $spare_count) / [llength $squares]))}]
set square_flops [expr {max(1, round($per_square / 10.0))}]
set square_gates [expr {max(4, $per_square - $square_flops)}]
puts "  every square gets $square_flops flops and $square_gates gates"
set half [expr {$spare_square / 2.0}]
foreach square $squares {
  lassign $square column row x1 y1 x2 y2
  set quarters {}
  foreach {qx qy} [list $x1 $y1 [expr {$x1 + $half}] $y1 $x1 [expr {$y1 + $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]] {
    lassign [free_window $qx $qy [expr {min($qx + $half, $x2)}] [expr {min($qy + $half, $y2)}] 2.0] area anchor
    if {$anchor != {} && $area >= 20.0} {
      lappend quarters [list $area $anchor]
    }
  }
  if {[llength $quarters] == 0} {
    utl::error FLW 43 [format "square %d,%d at (%.2f, %.2f) has no free row away from its edges" $column $row $x1 $y1]
  }
  set quarters [lsort -real -decreasing -index 0 $quarters]
  set count [llength $quarters]
  for {set index 0} {$index < $count} {incr index} {
    set gates [expr {$square_gates / $count + ($index < $square_gates % $count)}]
    set flops [expr {$square_flops / $count + ($index < $square_flops % $count)}]
    if {$gates + $flops > 0} {
      add_group spare_square_${column}_${row}_$index {*}[lindex $quarters $index 1] $gates $flops [expr {$gates + $flops}]
    }
  }
}

# Connect the supplies, then lock gates, ties and tie nets
# global_connect skips dont_touch cells, so the marks come last.
global_connect
foreach inst $locked {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [format "Spares: %d spare cells and %d tie cells, %.2f%% of %d instances" $spare_count $tie_count \
  [expr {100.0 * $spare_count / ($instance_count + $spare_count + $tie_count)}] \
  [expr {$instance_count + $spare_count + $tie_count}]]
