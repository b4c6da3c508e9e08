# Autoharp-NAT clock tree

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_FILE)
apply_loop_margin
apply_platform_settings
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and the corridor from the macros
# The spine lies between the key table's east edge and the connection table's west edge,
# and the corridor between the south row's top and the north row's bottom.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set key_east 0
set record_west [$core_box xMax]
set south_top [$core_box yMin]
set north_bottom [$core_box yMax]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_key_table.* [$inst getName]]} {
    set key_east [expr {max($key_east, [$box xMax])}]
  } else {
    set record_west [expr {min($record_west, [$box xMin])}]
  }
  if {[$box yMin] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  lappend sram_pins [$inst findITerm clk]
}
set junction_x [expr {($key_east + $record_west) / 2.0 / $dbu}]
set junction_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "Spine %.2f to %.2f um, corridor %.2f to %.2f um, junction %.2f %.2f um" \
  [expr {$key_east / double($dbu)}] [expr {$record_west / double($dbu)}] \
  [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}] $junction_x $junction_y]

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own that is clocked well before
# the flops, and the SRAM inputs need 50 ps of hold. They are hung on register leaves below.
foreach iterm $sram_pins {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "clk_core"} {
    utl::error FLW 20 "[[$iterm getInst] getName]/clk is not on clk_core"
  }
  $iterm disconnect
}
puts "Disconnected [llength $sram_pins] SRAM clock pins"

# Place the root buffer where the spine meets the corridor
# The wire from clk_core on the north edge runs straight down the spine to it.
# insert_buffer appends a number to both names, so the root is kept by handle.
set root [sta::sta_to_db_inst [insert_buffer -net clk_core -buffer_cell BUFx24_ASAP7_75t_L \
  -location [list $junction_x $junction_y] -buffer_name clk_core_root_buffer -net_name clk_core_root]]
set root_net [[$root findITerm Y] getNet]
puts "Placed [$root getName] driving [$root_net getName]"

# Drive the spine from a buffer at the clock pin
# The constraints give clk_core a BUFx2 driver, which took about 80 ps and left
# a 150 ps slew at the root when it drove the spine wire itself.
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set feed_y [expr {(min($pin_y, [$core_box yMax]) - $dbu) / double($dbu)}]
set feed [sta::sta_to_db_inst [insert_buffer -net clk_core -buffer_cell $cts_feed_buffer \
  -location [list [expr {$pin_x / double($dbu)}] $feed_y] -buffer_name clk_core_feed_buffer -net_name clk_core_spine]]
puts "Placed [$feed getName] at the clk_core pin"

# Upsize the clock gates
# With ICGx1 each gate took about 100 ps and left up to 260 ps of slew on its
# gated net at SS, and the tree builder delayed the ungated tree to match.
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Resized $gates clock gates to $cts_gate_cell"

# Build the trees
# The tree builder treats the clock gates as macro sinks and still delays the ungated
# register tree below the root to meet the gated branches.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Legalize the clock buffers with the root and feed held in place
$root setPlacementStatus FIRM
$feed setPlacementStatus FIRM
estimate_parasitics -placement
detailed_placement
$root setPlacementStatus PLACED
$feed setPlacementStatus PLACED

# Collect the leaves of the ungated clk_core tree
# A leaf net drives register clock pins and no buffer, and is reached from the root through
# buffers and inverters only, so its latency is that of the flops it clocks.
set leaves {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      # A dummy load of the tree builder has no output net and counts as neither.
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffers
        }
      }
    } elseif {![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $buffers == 0} {
    lappend leaves $net
  }
}
puts "Found [llength $leaves] leaf nets on the clk_core register tree"

# Find the leaf whose driver lies nearest to a point
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Move stray registers to the nearest leaf
# Sink clustering left a few registers far from their leaf buffer, and the
# wire gave one of them (u_key_table.bank_q[0]) 68 ps of clock slew at TT.
set stray_limit [expr {$cts_stray_distance_um * $dbu}]
set strays 0
foreach net $leaves {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || [string match BUF* $master] || [string match INV* $master]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $stray_limit} {
      continue
    }
    lassign [nearest_leaf $leaves $pin_x $pin_y] best best_distance
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr strays
      puts [format "  %-50s to %-40s %6.1f um" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
}
puts "Moved $strays stray registers"

# Hang each SRAM clock pin on the nearest leaf
# An SRAM's clock pin takes 25 fF, as much as 60 flops. In the compact derivative two
# SRAMs stood nearest to one leaf, whose BUFx12f then drove 63 fF, and its flops had
# 64.7 ps of clock slew at TT in r22 against the 60 ps limit. With CTS_SRAMS_PER_LEAF
# set, a leaf takes at most that many SRAMs: the pairs of SRAM and leaf are taken
# nearest first, and an SRAM whose nearest leaf is full goes to the nearest one with room.
# At 0 (the default, A0's) each SRAM takes its nearest leaf.
set srams_per_leaf [flow_setting CTS_SRAMS_PER_LEAF 0]
proc leaf_driver_distance {net x y} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set box [[$driver getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  error "leaf [$net getName] has no driver"
}
if {$srams_per_leaf == 0} {
  foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_leaf $leaves $pin_x $pin_y] best best_distance
    $iterm connect $best
    puts [format "  %-50s on %-40s %6.1f um" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
} else {
  if {[llength $sram_pins] > $srams_per_leaf * [llength $leaves]} {
    utl::error FLW 22 "[llength $sram_pins] SRAMs do not fit on [llength $leaves] leaves at $srams_per_leaf each"
  }
  set pairs {}
  foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest [lindex [nearest_leaf $leaves $pin_x $pin_y] 1]
    foreach net $leaves {
      lappend pairs [list [leaf_driver_distance $net $pin_x $pin_y] $nearest [[$iterm getInst] getName] $iterm $net]
    }
  }
  set hung [dict create]
  set load [dict create]
  foreach pair [lsort -real -index 0 [lsort -dictionary -index 2 $pairs]] {
    lassign $pair distance nearest name iterm net
    set key [$net getName]
    if {[dict exists $hung $name] || ([dict exists $load $key] && [dict get $load $key] >= $srams_per_leaf)} {
      continue
    }
    $iterm connect $net
    dict set hung $name 1
    dict incr load $key
    puts [format "  %-50s on %-40s %6.1f um%s" $name $key [expr {$distance / double($dbu)}] \
      [expr {$distance > $nearest ? [format ", nearest leaf full at %.1f um" [expr {$nearest / double($dbu)}]] : ""}]]
  }
  puts "Hung [dict size $hung] SRAMs on [dict size $load] leaves, at most $srams_per_leaf each"
}

# Order each scan chain by clock leaf
# A scan link between two leaves, and worst between a gated and a free one, takes the
# skew between them as hold, which moved by up to 50 ps from the tree to the extracted
# wires in r11. Within each chain the flops of one leaf are brought together, with the
# leaves in the order that their flops had in the stitcher's order and the first and last
# flop kept, so that the chain ports and their budgets stay as they were.
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc chain_wire {flops} {
  set wire 0.0
  set previous {}
  foreach flop $flops {
    set box [$flop getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$previous != {}} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {$wire / $::dbu}]
}

proc leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_net_name [lindex $flops $index]] ne [clock_net_name [lindex $flops [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

set chain_stream [open $build_dir/reports/scan_chains_place.csv]
gets $chain_stream
set chains [dict create]
while {[gets $chain_stream line] >= 0} {
  lassign [split $line ,] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 21 "scan flop $name of chain $chain is not in the database"
  }
  dict lappend chains $chain $inst
}
close $chain_stream

set order_stream [open $build_dir/reports/scan_chains.csv w]
puts $order_stream "chain,position,instance"
set summary_stream [open $build_dir/reports/scan_chains.rpt w]
puts $summary_stream [format "%-5s %-10s %6s %9s %9s  %s" chain clock length inverting wire_um "first / last flop"]
set reordered_nets {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set before [leaf_changes $flops]
  set before_wire [chain_wire $flops]

  # Group the inner flops by leaf, in the order of each leaf's mean position
  set groups [dict create]
  for {set index 1} {$index < [llength $flops] - 1} {incr index} {
    dict lappend groups [clock_net_name [lindex $flops $index]] $index
  }
  set ranked {}
  dict for {leaf indices} $groups {
    lappend ranked [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] $indices]
  }
  set order [list [lindex $flops 0]]
  foreach item [lsort -real -index 0 $ranked] {
    foreach index [lindex $item 1] {
      lappend order [lindex $flops $index]
    }
  }
  if {[llength $flops] > 1} {
    lappend order [lindex $flops end]
  }

  # Link each flop's scan input to the output of its new predecessor
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set source_net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne $source_net} {
      $si disconnect
      $si connect $source_net
      lappend reordered_nets $old_net
    }
  }
  set after [leaf_changes $order]
  set wire [chain_wire $order]
  puts [format "Scan chain %d: %d flops, %d leaf changes before, %d after, wire %.0f um before, %.0f after" \
    $chain [llength $order] $before $after $before_wire $wire]

  set position 0
  foreach flop $order {
    puts $order_stream "$chain,$position,[$flop getName]"
    incr position
  }
  set clock [expr {[string match *fabric* [clock_net_name [lindex $order 0]]] ? "clk_fabric" : "clk_core"}]
  puts $summary_stream [format "%-5d %-10s %6d %9s %9.0f  %s / %s" $chain $clock [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] $wire [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $order_stream

# Keep the stitcher's list of synchronizer flops held off the chains
set place_stream [open $build_dir/reports/scan_chains_place.rpt]
foreach line [split [read $place_stream] \n] {
  if {[string match "held off the chains*" $line]} {
    puts $summary_stream $line
  }
}
close $place_stream
close $summary_stream

# Remove buffers left with no load by the new links
set removed 0
while {[llength $reordered_nets]} {
  set net [lindex $reordered_nets 0]
  set reordered_nets [lrange $reordered_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend reordered_nets $input_net
  }
}
puts "Removed $removed buffers that only fed old scan links"

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_loop_margin
estimate_parasitics -placement

# Write worst slack at each corner to the log and the report
proc report_corner_slack {stage stream} {
  foreach corner $::corners {
    set line [format "%-14s %s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    puts $line
    puts $stream $line
  }
}

# Report the tree before repair
file mkdir $build_dir/reports
set report $build_dir/reports/5_cts.rpt
set stream [open $report w]
report_corner_slack "before repair" $stream
close $stream
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
}

# Repair slew, setup and hold
# Hold takes 20 ps to spare at every corner. In r11 the worst hold paths lost 36 to 50 ps
# from here to the extracted wires, most of it on scan links between leaves, which the
# ordering above removes. Global routing repairs again on its own wires.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20

# Legalize the repair buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_cts.odb

# Report the repaired tree and slack
set stream [open $report a]
report_corner_slack "after repair" $stream
puts $stream "\nSRAM clock arrival"
close $stream
# Only the SRAMs have a clock pin named in lower case.
set stream [open $report a]
foreach pin [get_pins */clk] {
  puts $stream "[get_full_name $pin]"
}
close $stream
foreach corner $corners {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
