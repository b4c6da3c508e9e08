# Autoharp-NAT ECO route of the touched nets

source [file join [file dirname [info script]] .. flow common.tcl]

set step $::env(ECO_ROUTE_STEP)
set base [file rootname $::env(ECO_ROUTE_DB)]
set report_dir $::env(ECO_ROUTE_REPORTS)
set stream [open $::env(ECO_ROUTE_NETS)]
set touched [split [string trim [read $stream]] \n]
close $stream
# Routing keep-outs of this round, as {layer x1 y1 x2 y2} in database units
set keepouts {}
if {[info exists ::env(ECO_ROUTE_KEEPOUTS)] && [file exists $::env(ECO_ROUTE_KEEPOUTS)]} {
  set stream [open $::env(ECO_ROUTE_KEEPOUTS)]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line == ""} {
      continue
    }
    if {[llength $line] != 5} {
      utl::error FLW 96 "keep-out line '$line' is not {layer x1 y1 x2 y2}"
    }
    lappend keepouts $line
  }
  close $stream
}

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

# Decode a wire into segments, vias and patches
# A segment is {segment layer width type x1 y1 ext1 x2 y2 ext2}, with an empty
# extension where the wire takes the default of half its width. A via is
# {via|techvia name type x y bottom top}, a patch {patch layer x y dx1 dy1 dx2 dy2}.
proc wire_elements {net} {
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set width 0
  set type ""
  set point {}
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set type [$decoder getWireType]
      set point {}
      if {$opcode != $odb::dbWireDecoder_PATH} {
        set point [list {*}[dict get $junctions [$decoder getJunctionValue]] {}]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set next [$decoder getPoint_ext]
      } else {
        set next [list {*}[$decoder getPoint] {}]
      }
      if {[llength $point] == 3 && [lrange $next 0 1] != [lrange $point 0 1]} {
        lappend elements [list segment [$layer getName] $width $type {*}$point {*}$next]
      }
      set point $next
      dict set junctions [$decoder getJunctionId] [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set kind techvia
      } else {
        set via [$decoder getVia]
        set kind via
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      lassign $point x y
      lappend elements [list $kind [$via getName] $type $x $y [$bottom getName] [$top getName]]
      set layer [expr {[$layer getName] == [$bottom getName] ? $top : $bottom}]
      set width [$layer getWidth]
      set point [list $x $y {}]
      dict set junctions [$decoder getJunctionId] [list $x $y]
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lappend elements [list patch {*}$patch]
    }
  }
  return $elements
}

# Boxes of some elements, as {layer x1 y1 x2 y2}
# A segment covers its width and extends by half of it, or by its own extension,
# as in DEF. Via boxes come from the via's definition.
proc element_boxes {elements} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set boxes {}
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer width - x1 y1 e1 x2 y2 e2
        set half [expr {$width / 2}]
        set e1 [expr {$e1 == "" ? $half : $e1}]
        set e2 [expr {$e2 == "" ? $half : $e2}]
        if {$y1 == $y2} {
          if {$x1 > $x2} {
            lassign [list $x2 $e2 $x1 $e1] x1 e1 x2 e2
          }
          lappend boxes [list $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
        } elseif {$x1 == $x2} {
          if {$y1 > $y2} {
            lassign [list $y2 $e2 $y1 $e1] y1 e1 y2 e2
          }
          lappend boxes [list $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
        } else {
          utl::error FLW 91 "a wire segment at ($x1, $y1) is not Manhattan"
        }
      }
      via -
      techvia {
        lassign $element kind name - x y
        set via [expr {$kind == "techvia" ? [$tech findVia $name] : [$block findVia $name]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      patch {
        lassign $element - layer x y x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $boxes
}

# Hold some elements as special wiring of a net
# Vias keep their definition, so that the router sees their cuts. With layers given,
# only boxes on those layers are held.
proc hold_elements {net elements {layers {}}} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach element $elements {
    if {[lindex $element 0] in {via techvia} && $layers == {}} {
      lassign $element kind name - x y
      set via [expr {$kind == "techvia" ? [$tech findVia $name] : [$block findVia $name]}]
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    foreach box [element_boxes [list $element]] {
      lassign $box layer x1 y1 x2 y2
      if {$layers == {} || $layer in $layers} {
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  $net setSpecial
}

# Boxes of a cell's master on the die, as {layer x1 y1 x2 y2}
# Only routing and cut layers are given.
proc master_boxes {inst boxes} {
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 94 "[$inst getName] is placed $orient, which the pin shapes do not cover"
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer == "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {-$xh}] [expr {-$xl}]] xl xh
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {-$yh}] [expr {-$yl}]] yl yh
    }
    lappend shapes [list [$layer getName] [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
  }
  return $shapes
}

# Shapes of a pin on the die, as {layer x1 y1 x2 y2}, routing layers only
proc pin_shapes {iterm} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [master_boxes [$iterm getInst] [$mpin getGeometry]] {
      if {[[[[ord::get_db] getTech] findLayer [lindex $shape 0]] getType] == "ROUTING"} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}

# Keep the part of a touched net's wire that serves its remaining pins
# The V1 vias on pins that stay on the net are the terminals. Every branch that
# ends elsewhere, as at a pin that left the net, is cut back to the last junction.
# A point inside another segment of its layer splits that segment, so that the
# wire's graph sees T junctions. Returns the kept parts as element lists, the pins
# they serve and the elements cut away.
proc kept_wire {net elements {blocked {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      lappend pins [list $iterm {*}$shape]
    }
  }

  # Collect the points of each layer
  set points [dict create]
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer - - x1 y1 - x2 y2
        dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
      }
      via -
      techvia {
        lassign $element - - - x y bottom top
        dict lappend points $bottom [list $x $y]
        dict lappend points $top [list $x $y]
      }
    }
  }

  # Split the segments at the points inside them
  set edges {}
  set patches {}
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer width type x1 y1 e1 x2 y2 e2
        set inside {}
        foreach point [lsort -unique [dict get $points $layer]] {
          lassign $point x y
          if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
            lappend inside [list $y $x $y]
          } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
            lappend inside [list $x $x $y]
          }
        }
        set from [list $x1 $y1 $e1]
        set order [expr {($x1 == $x2 && $y1 < $y2) || ($y1 == $y2 && $x1 < $x2) ? "-increasing" : "-decreasing"}]
        foreach point [lsort -real -index 0 $order $inside] {
          set to [list {*}[lrange $point 1 2] {}]
          lappend edges [list segment $layer $width $type {*}$from {*}$to]
          set from $to
        }
        lappend edges [list segment $layer $width $type {*}$from $x2 $y2 $e2]
      }
      patch {
        lappend patches $element
      }
      default {
        lappend edges $element
      }
    }
  }

  # Build the graph and mark the terminals
  # A terminal is a point of the wire inside a pin shape of its own layer: a V1 via
  # on an M1 pin, or the end of an M2 segment on an M2 pin.
  set adjacent [dict create]
  set ends {}
  foreach edge $edges {
    if {[lindex $edge 0] == "segment"} {
      lassign $edge - layer - - x1 y1 - x2 y2
      set pair [list "$layer $x1 $y1" "$layer $x2 $y2"]
    } else {
      lassign $edge - - - x y bottom top
      set pair [list "$bottom $x $y" "$top $x $y"]
    }
    set index [llength $ends]
    lappend ends $pair
    foreach node $pair {
      dict lappend adjacent $node $index
    }
  }
  set terminals [dict create]
  foreach node [dict keys $adjacent] {
    lassign $node layer x y
    foreach pin $pins {
      lassign $pin iterm pin_layer xl yl xh yh
      if {$pin_layer == $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        dict lappend terminals $node $iterm
      }
    }
  }

  # Cut the blocked edges, then the branches that end at no terminal
  # A blocked box is a via kept for another net that A0's wire of this net ran over.
  # Every edge above M1 that touches one is cut, and the V1 vias on terminals stay.
  set alive {}
  foreach edge $edges {
    set live 1
    if {$blocked != {} && !([lindex $edge 0] != "segment" && [lindex $edge 5] == "M1")} {
      foreach box [element_boxes [list $edge]] {
        lassign $box layer x1 y1 x2 y2
        foreach block_box $blocked {
          lassign $block_box block_layer bx1 by1 bx2 by2
          if {$layer == $block_layer && $x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
            set live 0
          }
        }
      }
    }
    lappend alive $live
  }
  set pinned {}
  foreach edge $edges pair $ends {
    lappend pinned [expr {[lindex $edge 0] != "segment" && [lindex $edge 5] == "M1" && [dict exists $terminals [lindex $pair 0]]}]
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {node indices} $adjacent {
      if {[dict exists $terminals $node]} {
        continue
      }
      set live [lmap index $indices {expr {[lindex $alive $index] ? $index : [continue]}}]
      if {[llength $live] == 1 && ![lindex $pinned [lindex $live 0]]} {
        lset alive [lindex $live 0] 0
        set changed 1
      }
    }
  }

  # Group the live edges into connected parts
  set part_of [dict create]
  set parts {}
  set cut {}
  foreach edge $edges pair $ends live $alive {
    if {!$live} {
      lappend cut $edge
      continue
    }
    if {[dict exists $part_of [lindex $pair 0]]} {
      continue
    }
    set part [llength $parts]
    set queue [list [lindex $pair 0]]
    set members {}
    dict set part_of [lindex $pair 0] $part
    while {$queue != {}} {
      set queue [lassign $queue node]
      foreach next_index [dict get $adjacent $node] {
        if {![lindex $alive $next_index] || $next_index in $members} {
          continue
        }
        lappend members $next_index
        foreach other [lindex $ends $next_index] {
          if {![dict exists $part_of $other]} {
            dict set part_of $other $part
            lappend queue $other
          }
        }
      }
    }
    lappend parts [lmap member [lsort -integer $members] {lindex $edges $member}]
  }

  # Give each part the patches on it, and find the pins that the parts reach
  set boxes {}
  foreach part $parts number [lsearch -all $parts *] {
    foreach box [element_boxes [lsearch -all -inline -index 0 $part segment]] {
      lappend boxes [list $number {*}$box]
    }
  }
  foreach patch $patches {
    lassign $patch - layer x y
    set number -1
    if {[dict exists $part_of "$layer $x $y"]} {
      set number [dict get $part_of "$layer $x $y"]
    }
    foreach box $boxes {
      lassign $box box_number box_layer x1 y1 x2 y2
      if {$number < 0 && $box_layer == $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set number $box_number
      }
    }
    if {$number >= 0} {
      lset parts $number [concat [lindex $parts $number] [list $patch]]
    } else {
      lappend cut $patch
    }
  }
  set served {}
  dict for {node iterms} $terminals {
    if {[dict exists $part_of $node]} {
      lappend served {*}$iterms
    }
  }
  if {[llength [lsort -unique $served]] < 2} {
    return [list {} {} [concat $edges $patches]]
  }
  return [list $parts [lsort -unique $served] $cut]
}

# Steps that write some elements as a wire, one path each
proc element_steps {elements} {
  set steps {}
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer - type x1 y1 e1 x2 y2 e2
        lappend steps [list path $layer $type] [list point $x1 $y1 {*}$e1] [list point $x2 $y2 {*}$e2]
      }
      via -
      techvia {
        lassign $element kind name type x y bottom
        lappend steps [list path $bottom $type] [list point $x $y] [list $kind $name]
      }
      patch {
        lassign $element - layer x y x1 y1 x2 y2
        lappend steps [list path $layer ROUTED] [list point $x $y] [list rect $x1 $y1 $x2 $y2]
      }
    }
  }
  return $steps
}

# Sort the touched nets by what is kept of their A0 wires
# A net keeps the wire that serves its remaining pins. A pin that came from another
# touched net, or is the last one left on its own, keeps its A0 V1 via and the
# patches on it. Where that via lies under another net's kept wire, as on a tie
# net's M2 trunk, the other net's wire is cut around it. With nothing new to connect
# a net is not routed at all. Otherwise only the new pins are routed, to anchor ports
# on the net, one for each kept part, whose pins are the part above M1, so that the
# router enters no kept pin. Returns {kind parts pins} by net: route, keep or anchor,
# the kept parts as element lists, and the pins that they serve.
proc sort_touched {} {
  set block [ord::get_db_block]
  set results [dict create]
  set pins {}
  foreach name $::touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      foreach shape [pin_shapes $iterm] {
        if {[lindex $shape 0] == "M1"} {
          lappend pins [list $iterm {*}$shape]
        }
      }
    }
    if {[$net getWire] == "NULL"} {
      dict set results $name [list {} {} {}]
    } else {
      dict set results $name [kept_wire $net [wire_elements $net]]
    }
  }

  # Find the cut V1 vias that stand on a touched pin not served on its own net
  set inherited [dict create]
  dict for {name result} $results {
    set cut [lindex $result 2]
    set cut_patches [lsearch -all -inline -index 0 $cut patch]
    foreach element $cut {
      if {[lindex $element 0] ni {via techvia} || [lindex $element 5] != "M1"} {
        continue
      }
      lassign $element - - - x y - top
      foreach pin $pins {
        lassign $pin iterm - xl yl xh yh
        if {$x < $xl || $x > $xh || $y < $yl || $y > $yh || [dict exists $inherited $iterm]} {
          continue
        }
        if {$iterm in [lindex [dict get $results [[$iterm getNet] getName]] 1]} {
          continue
        }
        set stack [list $element]
        foreach patch $cut_patches {
          lassign $patch - layer patch_x patch_y
          if {$patch_x == $x && $patch_y == $y && $layer in [list M1 $top]} {
            lappend stack $patch
          }
        }
        dict set inherited $iterm $stack
      }
    }
  }

  # Cut the kept wires of other nets around the inherited vias
  set upper [dict create]
  dict for {iterm stack} $inherited {
    dict set upper $iterm [lsearch -all -inline -not -index 0 [element_boxes $stack] M1]
  }
  dict for {name result} $results {
    set blocked {}
    set net_boxes [lsearch -all -inline -not -index 0 [element_boxes [concat {*}[lindex $result 0]]] M1]
    dict for {iterm boxes} $upper {
      if {[[$iterm getNet] getName] != $name && [boxes_touch $boxes $net_boxes]} {
        lappend blocked {*}$boxes
      }
    }
    if {$blocked != {}} {
      set net [$block findNet $name]
      dict set results $name [kept_wire $net [wire_elements $net] $blocked]
      puts "ECO route: $name cut around the A0 vias kept for other nets"
    }
  }

  # Drop an inherited via that still touches another net's kept wire
  dict for {iterm boxes} $upper {
    set own [[$iterm getNet] getName]
    dict for {name result} $results {
      if {$name != $own && [dict exists $inherited $iterm] &&
          [boxes_touch $boxes [lsearch -all -inline -not -index 0 [element_boxes [concat {*}[lindex $result 0]]] M1]]} {
        puts "ECO route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gives up its A0 via, which touches $name"
        dict unset inherited $iterm
      }
    }
  }

  # Drop the inherited vias that crowd another net on M2
  # Side by side on a tie net's trunk, the vias of two inputs leave 26 nm between
  # their M2 enclosures. Once the inputs are on different nets, the router cannot
  # leave the middle one on M2 without crossing its neighbour, and never repairs the
  # short. Such vias are dropped on both sides and placed again below, unless the
  # M1 enclosure of one leaves its pin: that via must stay, or M1 would change.
  set kept_boxes [dict create]
  dict for {name result} $results {
    dict set kept_boxes $name [lsearch -all -inline -index 0 [element_boxes [concat {*}[lindex $result 0]]] M2]
  }
  set crowded {}
  dict for {iterm boxes} $upper {
    if {![dict exists $inherited $iterm]} {
      continue
    }
    set own [[$iterm getNet] getName]
    set others {}
    dict for {name net_boxes} $kept_boxes {
      if {$name != $own} {
        lappend others {*}$net_boxes
      }
    }
    dict for {other other_boxes} $upper {
      if {[dict exists $inherited $other] && [[$other getNet] getName] != $own} {
        lappend others {*}$other_boxes
      }
    }
    foreach box $boxes {
      if {[lindex $box 0] == "M2" && [shapes_near $box $others]} {
        lappend crowded $iterm
        break
      }
    }
  }
  foreach iterm $crowded {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set inside 1
    foreach box [lsearch -all -inline -index 0 [element_boxes [dict get $inherited $iterm]] M1] {
      lassign $box - x1 y1 x2 y2
      set covered 0
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer xl yl xh yh
        if {$layer == "M1" && $x1 >= $xl && $x2 <= $xh && $y1 >= $yl && $y2 <= $yh} {
          set covered 1
        }
      }
      set inside [expr {$inside && $covered}]
    }
    if {$inside} {
      puts "ECO route: $pin_name gives up its A0 via, which crowds another net on M2"
      dict unset inherited $iterm
    } else {
      puts "ECO route: $pin_name keeps its A0 via, whose M1 enclosure leaves the pin"
    }
  }

  # Place a V1 via on every new pin
  # The kept parts and the inherited vias of the touched nets stand for their wires.
  # A pin with an M2 shape of its own, as on the scan flops, is entered on M2 and
  # left to pin access.
  set kept_shapes {}
  dict for {name result} $results {
    lappend kept_shapes {*}[element_boxes [concat {*}[lindex $result 0]]]
  }
  dict for {iterm stack} $inherited {
    lappend kept_shapes {*}[element_boxes $stack]
  }
  set new_pins {}
  foreach name $::touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set layers [lsort -unique [lmap shape [pin_shapes $iterm] {lindex $shape 0}]]
      if {$iterm ni [lindex [dict get $results $name] 1] && ![dict exists $inherited $iterm] && $layers == "M1"} {
        lappend new_pins $iterm
      }
    }
  }
  set placed [place_pin_vias $new_pins $::touched $kept_shapes]

  # Sort the nets
  set sorted [dict create]
  foreach name $::touched {
    set net [$block findNet $name]
    lassign [dict get $results $name] parts served
    set plain {}
    foreach iterm [$net getITerms] {
      if {$iterm in $served} {
        continue
      }
      if {[dict exists $inherited $iterm]} {
        lappend parts [dict get $inherited $iterm]
        lappend served $iterm
      } elseif {[dict exists $placed $iterm]} {
        lappend parts [list [dict get $placed $iterm]]
        lappend served $iterm
      } else {
        lappend plain $iterm
      }
    }
    if {$parts == {}} {
      set kind route
    } elseif {[llength $parts] == 1 && $plain == {} && [llength [$net getBTerms]] == 0} {
      set kind keep
    } else {
      set kind anchor
    }
    dict set sorted $name [list $kind $parts $served]
  }
  return $sorted
}

# Whether an M2 or V1 box comes closer to another on its layer than their spacing
# M2 needs 18 nm side to side, 40 nm end to end (31 nm and the end-of-line keep-out)
# and 20 nm corner to corner, V1 18 nm in any direction.
proc shapes_near {box others} {
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set side [expr {round(0.018 * $microns)}]
  set end [expr {round(0.040 * $microns)}]
  set corner [expr {round(0.020 * $microns)}]
  lassign $box layer bx1 by1 bx2 by2
  foreach other $others {
    lassign $other other_layer ox1 oy1 ox2 oy2
    if {$other_layer != $layer} {
      continue
    }
    set gap_x [expr {max(0, $ox1 - $bx2, $bx1 - $ox2)}]
    set gap_y [expr {max(0, $oy1 - $by2, $by1 - $oy2)}]
    if {$layer != "M2"} {
      set near [expr {$gap_x * $gap_x + $gap_y * $gap_y < $side * $side}]
    } elseif {$gap_y == 0} {
      set near [expr {$gap_x < $end}]
    } elseif {$gap_x == 0} {
      set near [expr {$gap_y < $side}]
    } else {
      set near [expr {$gap_x * $gap_x + $gap_y * $gap_y < $corner * $corner}]
    }
    if {$near} {
      return 1
    }
  }
  return 0
}

# Place a V1 via inside the M1 shape of each new pin
# Pin access puts its vias on the edges of a pin as well, where the M1 enclosure
# sticks out of the pin and changes M1. The via placed here lies on an M2 track,
# with its whole M1 enclosure inside one shape of the pin, and its M2 enclosure and
# cut clear of every other shape, the cells' own M2 and V1 shapes among them. The
# wires of the skipped nets are left out, and the extra boxes taken instead.
# Returns the vias by iterm, as wire elements.
proc place_pin_vias {iterms skip extra} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set via_name VIA12
  if {[$tech findVia $via_name] == "NULL"} {
    utl::error FLW 95 "the technology has no via $via_name"
  }
  set tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
  set microns [$tech getDbUnitsPerMicron]
  set placed [dict create]
  if {$iterms == {}} {
    return $placed
  }

  # Collect the M2 and V1 shapes around the pins
  # Shapes are first sorted into tiles of 5 um, so that only those in a pin's tile
  # are compared with the pin's window.
  set margin [expr {round(0.5 * $microns)}]
  set tile [expr {5 * $microns}]
  set windows {}
  set tiles [dict create]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend windows $window
    lassign $window wx1 wy1 wx2 wy2
    for {set tx [expr {$wx1 / $tile}]} {$tx <= $wx2 / $tile} {incr tx} {
      for {set ty [expr {$wy1 / $tile}]} {$ty <= $wy2 / $tile} {incr ty} {
        dict set tiles "$tx $ty" 1
      }
    }
  }

  # Add the cells' own M2 and V1 shapes and the extra boxes
  # They come last, in place of a net.
  set cell_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {[$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
        set master [$inst getMaster]
        lappend cell_boxes {*}[master_boxes $inst [$master getObstructions]]
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            lappend cell_boxes {*}[master_boxes $inst [$mpin getGeometry]]
          }
        }
        break
      }
    }
  }
  set obstacles {}
  foreach net [linsert [$block getNets] end {}] {
    set boxes {}
    if {$net == {}} {
      set boxes [concat $extra $cell_boxes]
    } elseif {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set sbox_via [expr {[$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lassign [$sbox getViaXY] x y
            foreach box [$sbox_via getBoxes] {
              lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          } else {
            lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    } elseif {[$net getWire] != "NULL" && [$net getName] ni $skip} {
      set boxes [element_boxes [wire_elements $net]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni {M2 V1}} {
        continue
      }
      set inside 0
      for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile && !$inside} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
          if {[dict exists $tiles "$tx $ty"]} {
            set inside 1
            break
          }
        }
      }
      if {!$inside} {
        continue
      }
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {$x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1} {
          lappend obstacles $box
          break
        }
      }
    }
  }

  # Count the anchors on each track
  # An anchor is a tiny pin that the router must leave on its own track or through
  # V2. A new via on the same track within 0.3 um can close the only way out, so
  # the track with the fewest of them wins.
  set crowd [lsearch -all -inline -index 0 $extra M2]
  set reach [expr {round(0.3 * $microns)}]

  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"

    # Aim at the centre of the net's other cells, to break ties
    set others [lmap other [[$iterm getNet] getITerms] {expr {$other == $iterm ? [continue] : [$other getInst]}}]
    set target_x 0
    set target_y 0
    foreach other $others {
      set box [$other getBBox]
      set target_x [expr {$target_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $others]}]
      set target_y [expr {$target_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $others]}]
    }

    # Try each M2 track across each M1 shape
    set best {}
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer xl yl xh yh
      if {$layer != "M1"} {
        continue
      }
      set x [expr {($xl + $xh) / 2}]
      foreach y $tracks {
        if {$y < $yl || $y > $yh} {
          continue
        }
        set element [list techvia $via_name ROUTED $x $y M1 M2]
        set clear 1
        foreach box [element_boxes [list $element]] {
          lassign $box layer bx1 by1 bx2 by2
          if {$layer == "M1"} {
            if {$bx1 < $xl || $bx2 > $xh || $by1 < $yl || $by2 > $yh} {
              set clear 0
            }
            continue
          }
          if {[shapes_near $box $obstacles]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set crowding 0
        foreach box $crowd {
          lassign $box - ox1 oy1 ox2 oy2
          if {$oy1 <= $y && $oy2 >= $y && max($ox1 - $x, $x - $ox2) < $reach} {
            incr crowding
          }
        }
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$best == {} || $crowding < [lindex $best 0] || ($crowding == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $crowding $distance $element]
        }
      }
    }

    # Keep the via clear of the next ones
    if {$best == {}} {
      puts "ECO route: $pin_name has no clear point for a V1 via, so pin access chooses one"
      continue
    }
    set element [lindex $best 2]
    dict set placed $iterm $element
    foreach box [element_boxes [list $element]] {
      if {[lindex $box 0] != "M1"} {
        lappend obstacles $box
      }
      if {[lindex $box 0] == "M2"} {
        lappend crowd $box
      }
    }
    puts "ECO route: $pin_name gets a V1 via at ([lindex $element 3], [lindex $element 4])"
  }
  return $placed
}

# Whether any box of one list touches one of the other on the same layer
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b b_layer bx1 by1 bx2 by2
      if {$layer == $b_layer && $ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1} {
        return 1
      }
    }
  }
  return 0
}

# Find the pin access points on the unchanged geometry
# Found beside the held wiring, they moved off A0's points and put new V1 enclosures
# on M1. Found here they are A0's. The router keeps the design of a pin_access call
# in memory, so the wiring is held in the next session, which reads the stored points.
# The anchor ports are made here, because their access points are found here too.
if {$step == "access"} {
  read_db $::env(ECO_ROUTE_DB)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  write_def ${base}_wires.def
  set patches [read_patches ${base}_wires.def]
  file delete ${base}_wires.def
  set tech [[ord::get_db] getTech]
  set counts [dict create route 0 keep 0 anchor 0]
  dict for {name entry} [sort_touched] {
    lassign $entry kind parts served
    dict incr counts $kind
    set net [$block findNet $name]
    puts "ECO route: $name $kind, [llength $parts] kept parts serve [llength $served] of [llength [$net getITerms]] pins"
    if {$kind != "anchor"} {
      continue
    }
    $net setDoNotTouch 0
    set index 0
    foreach part $parts {
      set bterm [odb::dbBTerm_create $net eco_anchor_${name}_$index]
      $bterm setSigType SIGNAL
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      foreach box [element_boxes $part] {
        lassign $box layer x1 y1 x2 y2
        set layer [$tech findLayer $layer]
        if {[$layer getType] == "ROUTING" && [$layer getName] != "M1"} {
          odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        }
      }
      $bpin setPlacementStatus FIRM
      incr index
    }
  }
  puts "ECO route: [dict get $counts route] nets routed whole, [dict get $counts keep] kept as they are, [dict get $counts anchor] with anchors"
  pin_access
  write_db ${base}_access.odb
  write_def ${base}_access.def
  puts "ECO route: access points written to ${base}_access.odb"
  exit
}
read_db ${base}_access.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
apply_routing_adjustments
set patches [read_patches ${base}_access.def]
puts "ECO route: [tcl::mathop::+ 0 {*}[lmap list [dict values $patches] {llength $list}]] patches read from the DEF"

# Sort the touched nets before anything is held
set sorted [sort_touched]

# Hold every other net as special wiring
# Held as ordinary wires, every net of the block went through each router worker,
# and one pass over the die took 51 minutes and 27 GB. As special wires they are
# fixed shapes that the router keeps clear of.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    hold_elements $net [wire_elements $net]
    odb::dbWire_destroy [$net getWire]
    incr held
  } else {
    $net setSpecial
  }
}

# Set up the touched nets
# The nets and cells lose their dont_touch marks here, which only this session's
# copy of the database sees. A kept net is held whole, and a net left with one pin
# and no kept via is left without a wire. An anchored net gives its kept pins to a
# held net of their own with the kept parts' M1 shapes and cuts, and keeps its new
# pins and its anchors, whose pins are the rest of the kept parts.
set kept {}
set single {}
set kept_steps [dict create]
foreach name $touched {
  set net [$block findNet $name]
  lassign [dict get $sorted $name] kind parts served
  set elements [concat {*}$parts]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$kind == "route" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single $net
    $net setSpecial
    continue
  }
  dict set kept_steps $name [element_steps $elements]
  if {$kind == "keep"} {
    hold_elements $net $elements
    continue
  }
  if {$kind == "anchor"} {
    set holder [odb::dbNet_create $block eco_hold_$name]
    $net setDoNotTouch 0
    foreach iterm $served {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $holder
    }
    set cuts [lmap layer [[[ord::get_db] getTech] getLayers] {
      expr {[$layer getType] == "CUT" ? [$layer getName] : [continue]}
    }]
    hold_elements $holder $elements [list M1 {*}$cuts]
  }
  lappend kept $net
}
set reused [llength [lsearch -all -not [dict values $kept_steps] {}]]
puts "ECO route: $held nets held as special wiring, [llength $kept] nets to route, $reused keep part of their A0 wire, [llength $single] left with one pin"
if {[llength $kept] + [llength $single] + [llength [lsearch -all [dict values $sorted] keep*]] != [llength $touched]} {
  utl::error FLW 92 "[llength $touched] touched nets named, not all of them set up"
}

# Drop the stored route guides
# The database keeps A0's guides of every net, and the detailed router reads them
# beside the new ones: it then stops on pins that no guide of a held net visits.
foreach net [$block getNets] {
  $net clearGuides
}

# Keep the new wires off the corners that an earlier round's rule check marked
# The keep-outs are routing obstructions of this session's copy only.
set tech [[ord::get_db] getTech]
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  if {[$tech findLayer $layer] == "NULL"} {
    utl::error FLW 97 "keep-out layer $layer is not in the technology"
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  puts "ECO route: keep-out on $layer from ($x1, $y1) to ($x2, $y2)"
}

# Route the touched nets
global_route -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/6_eco_drc.rpt -no_pin_access -verbose 1

# Write the new wires as the decoder reads them, with their patches from a DEF
# The kept part of A0's wire follows the new one, so that junction numbers of the
# new wire stay as they were read.
set routed_def ${base}_routed.def
write_def $routed_def
set new_patches [read_patches $routed_def]
file delete $routed_def
set stream [open $::env(ECO_ROUTE_WIRES) w]
set written [lsort -unique $touched]
foreach name $written {
  set net [$block findNet $name]
  if {$net in $single} {
    continue
  }
  if {![dict exists $kept_steps $name]} {
    dict set kept_steps $name {}
  }
  set steps {}
  set wire [expr {$net in $kept ? [$net getWire] : "NULL"}]
  if {$wire != "NULL"} {
    set net_patches [expr {[dict exists $new_patches $name] ? [dict get $new_patches $name] : {}}]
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
        $odb::dbWireDecoder_BTERM {
          if {![string match eco_anchor_* [[$decoder getBTerm] getName]]} {
            lappend steps [list bterm [[$decoder getBTerm] getName]]
          }
        } \
        default {utl::error FLW 93 "wire of $name has opcode $opcode, which the copy does not carry"}
    }
  }
  puts $stream [list $name [concat $steps [dict get $kept_steps $name]]]
}
close $stream
puts "ECO route: wrote the wires of [llength $written] nets"
