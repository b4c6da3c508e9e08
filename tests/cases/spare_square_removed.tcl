# Spare square removed case

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square 25.0

# Take the square of the first spare flop of the grid
set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_square_*_flop_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $flops] == 0} {
  utl::error FLW 70 "no spare flop of the grid in $::env(PLACE_DB)"
}
set core [$block getCoreArea]
set box [[$block findInst [lindex $flops 0]] getBBox]
set column [expr {int(floor((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu / $square))}]
set row [expr {int(floor((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu / $square))}]

# Delete every spare gate and flop whose centre lies in it
# Their dont_touch marks and those of their tie nets are lifted first.
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}]
  if {int(floor($x / $square)) == $column && int(floor($y / $square)) == $row} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed spare cells from square $column,$row"

write_db $::env(FAULT_DB)
