# Autoharp-NAT spare cell map

set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(SPARE_MAP_DB)] ? $::env(SPARE_MAP_DB) : "$build_dir/4_place.odb"}]
set map_file [expr {[info exists ::env(SPARE_MAP_FILE)] ? $::env(SPARE_MAP_FILE) : "$build_dir/reports/spare_cells.csv"}]
set mark_used [expr {[info exists ::env(SPARE_MAP_USED)] && $::env(SPARE_MAP_USED)}]

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Read the base revision
# A respin's spare counts as used only where its connections differ from the base's,
# because some spare flops of the base already drive a hold buffer on their scan link.
set base_block NULL
if {$mark_used && [info exists ::env(SPARE_MAP_BASE)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(SPARE_MAP_BASE)
  set base_block [[$base_db getChip] getBlock]
}

# Find whether a net is driven by a tie cell
proc tied {net} {
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find what a metal-only change made of a spare
# A spare flop is clocked, takes scan_en and sits on a chain already in A0, so its
# CLK, SE and SI pins and the next flop's SI on its output say nothing about use.
proc spare_use {inst} {
  set notes {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "SIGNAL" || [$mterm getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    switch [$mterm getIoType] {
      INPUT {
        if {$net == "NULL"} {
          lappend notes "[$mterm getName] open"
        } elseif {![tied $net]} {
          lappend notes "[$mterm getName] on [$net getName]"
        }
      }
      OUTPUT {
        if {$net == "NULL"} {
          continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load getInst] != $inst && [[$load getMTerm] getIoType] == "INPUT" && [[$load getMTerm] getName] != "SI"} {
            incr loads
          }
        }
        if {$loads > 0} {
          lappend notes "[$mterm getName] drives $loads"
        }
      }
    }
  }
  return $notes
}

# Collect each spare with the centre of its cell
set rows {}
set used_groups {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set row [format "%s,%s,%.3f,%.3f" [$inst getName] $master \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$mark_used} {
      if {[string match TIE* $master]} {
        set state tie
        set notes {}
      } else {
        set notes [spare_use $inst]
        set base_notes {}
        if {$base_block != "NULL"} {
          set base_inst [$base_block findInst [$inst getName]]
          if {$base_inst == "NULL"} {
            utl::error FLW 98 "spare [$inst getName] is missing from the base revision"
          }
          set base_notes [spare_use $base_inst]
        }
        set state [expr {$notes != $base_notes ? "used" : "spare"}]
      }
      if {$state == "used"} {
        regexp {^spare_([a-z]+)} [$inst getName] -> group
        dict incr used_groups $group
        puts "  used [$inst getName] ($master): [join $notes {; }]"
      }
      append row ",$state,[join $notes {; }]"
    }
    lappend rows $row
  }
}

# Write the map
file mkdir [file dirname $map_file]
set stream [open $map_file w]
puts $stream [expr {$mark_used ? "instance,cell,x_um,y_um,state,use" : "instance,cell,x_um,y_um"}]
puts $stream [join [lsort -dictionary $rows] \n]
close $stream
puts "Spare map: [llength $rows] cells from $database in $map_file"
if {$mark_used} {
  set counts [lmap {group count} $used_groups {format "%d in %s" $count $group}]
  puts "Spare map: [tcl::mathop::+ 0 {*}[dict values $used_groups]] spare cells used[expr {[llength $counts] ? " ([join $counts {, }])" : ""}]"
}
