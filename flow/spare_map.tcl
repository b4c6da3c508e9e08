# Autoharp-NAT spare cell map

set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(SPARE_MAP_DB)] ? $::env(SPARE_MAP_DB) : "$build_dir/4_place.odb"}]
set map_file $build_dir/reports/spare_cells.csv

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Collect each spare with the centre of its cell
set rows {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend rows [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# Write the map
file mkdir [file dirname $map_file]
set stream [open $map_file w]
puts $stream "instance,cell,x_um,y_um"
puts $stream [join [lsort -dictionary $rows] \n]
close $stream
puts "Spare map: [llength $rows] cells from $database in $map_file"
