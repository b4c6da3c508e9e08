# Placement density and global-route demand by region

read_db $::env(REGION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the macro columns and rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] == 0} {
  puts "region_usage: FAIL no macros in $::env(REGION_DB)"
  exit 1
}
set south_top 0
set north_bottom [$core yMax]
foreach macro $macros {
  lassign $macro lx ly ux uy
  if {$ly < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {max($south_top, $uy)}]
  } else {
    set north_bottom [expr {min($north_bottom, $ly)}]
  }
}

# Cut the core into bands, corridor, channels and spine
# A channel or the spine is a gap between macro columns, taken over the macro rows. The
# spine is the widest gap nearest the middle of the span.
set columns {}
foreach macro $macros {
  lappend columns [list [lindex $macro 0] [lindex $macro 2]]
}
set columns [lsort -integer -index 0 -unique $columns]
set span_west [lindex $columns 0 0]
set span_east [lindex $columns end 1]
set regions [list \
  [list "west band" [$core xMin] [$core yMin] $span_west [$core yMax]] \
  [list "east band" $span_east [$core yMin] [$core xMax] [$core yMax]] \
  [list "corridor" $span_west $south_top $span_east $north_bottom]]
set gaps {}
foreach west_column [lrange $columns 0 end-1] east_column [lrange $columns 1 end] {
  if {[lindex $east_column 0] > [lindex $west_column 1]} {
    lappend gaps [list [lindex $west_column 1] [lindex $east_column 0]]
  }
}
set middle [expr {($span_west + $span_east) / 2}]
set spine [lindex [lsort -real -index 2 [lmap gap $gaps {list {*}$gap [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle)}]}]] 0]
foreach gap $gaps {
  lassign $gap west east
  set name [expr {$west == [lindex $spine 0] ? "spine" : "channels"}]
  foreach {y1 y2} [list [$core yMin] $south_top $north_bottom [$core yMax]] {
    lappend regions [list $name $west $y1 $east $y2]
  }
}

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}

# Sum the cell area and the guide length of each layer by region
set area [dict create]
set cells [dict create]
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set previous [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  dict set area $name [expr {$previous + ($x2 - $x1) * double($y2 - $y1) / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$name != ""} {
    dict set cells $name [expr {([dict exists $cells $name] ? [dict get $cells $name] : 0.0) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set layers {M2 M3 M4 M5 M6 M7}
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$name == ""} {
      continue
    }
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set demand "$name $layer" [expr {([dict exists $demand "$name $layer"] ? [dict get $demand "$name $layer"] : 0.0) + $length}]
  }
}
if {$guides == 0} {
  puts "region_usage: FAIL no route guides in $::env(REGION_DB)"
  exit 1
}

# Report wire per um2 of each layer against its track capacity
# A layer's capacity per um2 is one over its pitch in um.
puts [format "%-10s %9s %8s  %s" region "area um2" "cells %" [join [lmap layer $layers {format "%6s" $layer}] " "]]
foreach name {"west band" corridor channels spine "east band"} {
  if {![dict exists $area $name]} {
    continue
  }
  set line {}
  foreach layer $layers {
    set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set wire [expr {[dict exists $demand "$name $layer"] ? [dict get $demand "$name $layer"] : 0.0}]
    lappend line [format "%5.1f%%" [expr {100.0 * $wire * $pitch / [dict get $area $name]}]]
  }
  set cell_area [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0.0}]
  puts [format "%-10s %9.0f %7.1f%%  %s" $name [dict get $area $name] [expr {100 * $cell_area / [dict get $area $name]}] [join $line " "]]
}
puts "region_usage: $guides guides read; a guide counts its length once, in the region of its centre"
