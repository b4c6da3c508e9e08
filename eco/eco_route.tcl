# Autoharp-NAT ECO route of the touched nets

source [file join [file dirname [info script]] .. flow common.tcl]

set step $::env(ECO_ROUTE_STEP)
set base [file rootname $::env(ECO_ROUTE_DB)]
set report_dir $::env(ECO_ROUTE_REPORTS)
set stream [open $::env(ECO_ROUTE_NETS)]
set touched [split [string trim [read $stream]] \n]
close $stream

# Find the pin access points on the unchanged geometry
# Found beside the held wiring, they moved off A0's points and put new V1 enclosures
# on M1. Found here they are A0's. The router keeps the design of a pin_access call
# in memory, so the wiring is held in the next session, which reads the stored points.
if {$step == "access"} {
  read_db $::env(ECO_ROUTE_DB)
  set_routing_layers -signal M2-M7 -clock M4-M7
  pin_access
  write_db ${base}_access.odb
  write_def ${base}_access.def
  puts "ECO route: access points written to ${base}_access.odb"
  exit
}
read_db ${base}_access.odb
set def_file ${base}_access.def
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
apply_routing_adjustments

# Read the router's patches from a DEF, as {layer x y dx1 dy1 dx2 dy2} by net
# The wire decoder gives no patch geometry through Tcl, so the patches are taken
# from the DEF's "NEW layer ( x y ) RECT ( dx1 dy1 dx2 dy2 )" lines, in wire order.
proc read_patches {def_file} {
  set patches [dict create]
  set stream [open $def_file]
  set in_nets 0
  set net_name ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    }
    if {[regexp {(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $net_name [list $layer $x $y $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $patches
}
set patches [read_patches $def_file]
puts "ECO route: [tcl::mathop::+ 0 {*}[lmap list [dict values $patches] {llength $list}]] patches read from the DEF"

# Hold every other net as special wiring
# Held as ordinary wires, every net of the block went through each router worker,
# and one pass over the die took 51 minutes and 27 GB. As special wires they are
# fixed shapes that the router keeps clear of. A segment covers its width and extends
# by half of it, or by the extension given at its point, as in DEF.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set point {}
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set point {}
      if {$opcode != $odb::dbWireDecoder_PATH} {
        set point [list {*}[dict get $junctions [$decoder getJunctionValue]] [expr {$width / 2}]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set next [$decoder getPoint_ext]
      } else {
        set next [list {*}[$decoder getPoint] [expr {$width / 2}]]
      }
      if {[llength $point] == 3 && [lrange $next 0 1] != [lrange $point 0 1]} {
        add_segment $swire $layer $width $point $next
      }
      set point $next
      dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] == [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set width [$layer getWidth]
      set point [list [lindex $point 0] [lindex $point 1] [expr {$width / 2}]]
      dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
    }
  }
  set tech [[ord::get_db] getTech]
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer x y x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

proc add_segment {swire layer width from to} {
  lassign $from x1 y1 e1
  lassign $to x2 y2 e2
  set half [expr {$width / 2}]
  if {$y1 == $y2} {
    if {$x1 > $x2} {
      lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
    }
    odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}] NONE
  } elseif {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
    }
    odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}] NONE
  } else {
    utl::error FLW 91 "wire of [[$swire getNet] getName] is not Manhattan"
  }
}

# Hold the nets
set held 0
set kept {}
set single {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getName] in $touched} {
    # A net whose loads all moved to the new logic keeps its driver alone and no wire
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend kept $net
    } else {
      lappend single $net
      $net setSpecial
    }
    continue
  }
  if {[$net getWire] != "NULL"} {
    hold_net $net
    incr held
  } else {
    $net setSpecial
  }
}
puts "ECO route: $held nets held as special wiring, [llength $kept] nets to route, [llength $single] left with one pin"
if {[llength $kept] + [llength $single] != [llength $touched]} {
  utl::error FLW 92 "[llength $touched] touched nets named, [expr {[llength $kept] + [llength $single]}] found"
}

# Drop the stored route guides
# The database keeps A0's guides of every net, and the detailed router reads them
# beside the new ones: it then stops on pins that no guide of a held net visits.
foreach net [$block getNets] {
  $net clearGuides
}

# Route the touched nets
global_route -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/6_eco_drc.rpt -no_pin_access -verbose 1

# Write the new wires as the decoder reads them, with their patches from a DEF
set routed_def ${base}_routed.def
write_def $routed_def
set new_patches [read_patches $routed_def]
file delete $routed_def
set stream [open $::env(ECO_ROUTE_WIRES) w]
foreach net $kept {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    puts $stream [list [$net getName] {}]
    continue
  }
  set steps {}
  set net_patches [expr {[dict exists $new_patches [$net getName]] ? [dict get $new_patches [$net getName]] : {}}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]} \
      $odb::dbWireDecoder_JUNCTION {lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]} \
      $odb::dbWireDecoder_POINT {lappend steps [list point {*}[$decoder getPoint]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend steps [list point {*}[$decoder getPoint_ext]]} \
      $odb::dbWireDecoder_TECH_VIA {lappend steps [list techvia [[$decoder getTechVia] getName]]} \
      $odb::dbWireDecoder_VIA {lappend steps [list via [[$decoder getVia] getName]]} \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lrange [lindex $net_patches 0] 3 6]]
        set net_patches [lrange $net_patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM {lappend steps [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]]} \
      $odb::dbWireDecoder_BTERM {lappend steps [list bterm [[$decoder getBTerm] getName]]} \
      default {utl::error FLW 93 "wire of [$net getName] has opcode $opcode, which the copy does not carry"}
  }
  puts $stream [list [$net getName] $steps]
}
close $stream
puts "ECO route: wrote the wires of [llength $kept] nets"
