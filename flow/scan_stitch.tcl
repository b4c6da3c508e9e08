# Autoharp-NAT scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain settings
set core_chains 8
set fabric_chain 8
set scan_band 3.0
set scan_out_buffer BUFx2_ASAP7_75t_L
set synchronizer_patterns {*sync_stage*}

# Locate cells and drivers
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm != "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Tell a synchronizer flop by its name, or by a D input that samples one
# A second stage takes the name of the wire it drives in the parent module, so
# its name alone does not show it.
proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net != "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return 0
    }
    set source [$driver getInst]
    foreach pattern $::synchronizer_patterns {
      if {[string match $pattern [$source getName]]} {
        return 1
      }
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Order flops in bands of height scan_band, alternating the direction in x
proc serpentine {flops downward} {
  set banded {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend banded [list [expr {int(floor($y / $::scan_band))}] $x $flop]
  }
  set order {}
  set forward 1
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  foreach band $bands {
    set members [lsort -real -index 1 [lsearch -all -inline -index 0 $banded $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Order a region down its west half and back up its east half, so that both
# chain ends lie on the north edge next to the scan ports
proc region_order {flops} {
  set sorted [lsort -real -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set half [expr {([llength $sorted] + 1) / 2}]
  set west [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Find a port by its plain name
# The database keeps bus bits of a flat netlist with escaped brackets.
proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] == $name} {
      return $bterm
    }
  }
  utl::error FLW 52 "port $name is not in the design"
}

# Find the net on an output pin, or give it one
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
set held {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    lappend held $inst
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core {lappend core_flops $inst}
    clk_fabric {lappend fabric_flops $inst}
    default {utl::error FLW 50 "scan flop [$inst getName] is clocked from '$clock'"}
  }
}
puts "Scan: [llength $core_flops] core flops, [llength $fabric_flops] fabric flops, [llength $held] synchronizer scan flops held off the chains"

# Keep synchronizer scan flops sampling in shift
# Their SI takes the D net, so that scan_en never breaks the synchronizer.
foreach inst $held {
  puts "  off the chains: [$inst getName]"
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
}

# Cut the core flops into strips of equal count from west to east
set by_x [lsort -real -index 1 [lmap flop $core_flops {list $flop [lindex [center $flop] 0]}]]
set strips {}
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set length [expr {[llength $by_x] / $core_chains + ($strip < [llength $by_x] % $core_chains)}]
  lappend strips [lmap item [lrange $by_x $start [expr {$start + $length - 1}]] {lindex $item 0}]
  incr start $length
}

# Give the western strips to the chains with the western ports
set port_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[find_port "scan_in\[$chain\]"] getBBox]
  lappend port_x [list $chain [expr {[$box xMin] / double($dbu)}]]
}
set chain_order [lmap item [lsort -real -index 1 $port_x] {lindex $item 0}]

# Keep spare flops off the chain ends
# A chain's first and last flop are timed against the scan ports, whose budgets
# assume a register clocked near the mean arrival, and a spare flop in a sparse
# square sits on a long clock leaf. The first and the last functional flop in
# chain order move to the ends, and the spares in between shift by one place.
proc functional_ends {flops} {
  foreach end {head tail} {
    set names [lmap flop $flops {$flop getName}]
    set functional [lsearch -all -not -glob $names spare_*]
    if {[llength $functional] == 0} {
      return $flops
    }
    if {$end == "head"} {
      set from [lindex $functional 0]
      set moved [lindex $flops $from]
      set flops [linsert [lreplace $flops $from $from] 0 $moved]
    } else {
      set from [lindex $functional end]
      set moved [lindex $flops $from]
      set flops [linsert [lreplace $flops $from $from] end $moved]
    }
  }
  return $flops
}

set chains {}
foreach chain $chain_order strip $strips {
  dict set chains $chain [functional_ends [region_order $strip]]
}
dict set chains $fabric_chain [functional_ends [region_order $fabric_flops]]

# Stitch each chain from scan_in through SI and QN to scan_out
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set order_file [open $report_dir/scan_chains_place.csv w]
puts $order_file "chain,position,instance"
set summary {}
set orphans {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  if {[llength $flops] == 0} {
    utl::error FLW 51 "scan chain $chain has no flops"
  }
  set in_net [[find_port "scan_in\[$chain\]"] getNet]
  set out_net [[find_port "scan_out\[$chain\]"] getNet]
  set wire 0.0
  set previous_net $in_net
  set previous_point {}
  set position 0

  # Link the flops in order
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set point [center $flop]
    if {$previous_point != {}} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
    }
    set previous_point $point
    set previous_net [output_net $flop QN]
    puts $order_file "$chain,$position,[$flop getName]"
    incr position
  }

  # Remove the constant driver of scan_out and its tie cell
  set driver [net_driver $out_net]
  while {$driver != "NULL"} {
    set inst [$driver getInst]
    set input_net NULL
    if {[$inst findITerm A] != "NULL"} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    set driver NULL
    if {$input_net != "NULL" && [llength [$input_net getITerms]] == 1} {
      set driver [net_driver $input_net]
      lappend orphans $input_net
    }
  }

  # Drive scan_out by a buffer beside the last flop
  # The buffer keeps the wire to the port off the functional net of that flop.
  set buffer [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
  lassign $previous_point x y
  $buffer setOrient R0
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  set clock [expr {$chain == $fabric_chain ? "clk_fabric" : "clk_core"}]
  set inverting [expr {[llength $flops] % 2}]
  lappend summary [list $chain $clock [llength $flops] $inverting $wire [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $order_file

# Remove the nets of the old drivers
foreach net $orphans {
  odb::dbNet_destroy $net
}
global_connect

# Report the chains
set stream [open $report_dir/scan_chains_place.rpt w]
set header [format "%-5s %-10s %6s %9s %9s  %s" chain clock length inverting wire_um "first / last flop"]
puts $stream $header
puts "Scan chains"
puts "  $header"
foreach item $summary {
  lassign $item chain clock length inverting wire first last
  set line [format "%-5d %-10s %6d %9s %9.0f  %s / %s" $chain $clock $length [expr {$inverting ? "yes" : "no"}] $wire $first $last]
  puts $stream $line
  puts "  $line"
}
foreach inst $held {
  puts $stream "held off the chains: [$inst getName]"
}
close $stream
