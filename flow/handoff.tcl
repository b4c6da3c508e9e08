# Autoharp-NAT hand-off views

source [file join [file dirname [info script]] config.tcl]

set build_dir $::env(BUILD_DIR)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read Liberty for one corner
# Each corner is written in a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the top.
define_corners $corner
foreach vt $vt_flavours {
  foreach template $liberty_templates {
    read_liberty -corner $corner [string map [list <vt> $vt <corner> $corner] $template]
  }
}
read_liberty -corner $corner $macro_lib

read_db $build_dir/7_final.odb
read_spef -corner $corner $build_dir/7_final.spef

# Read the hand-off constraints without input drivers
# write_timing_model adds the driving cell of the clock port to every arc (about 25 ps),
# so the view is written from a copy of the constraints without set_driving_cell. The copy
# stays outside the hand-off folder, which holds only the views.
set stream [open $handoff_dir/autoharp_nat.func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $stream] ""]
close $stream
set model_sdc $build_dir/handoff_work/timing_model_$corner.sdc
file mkdir [file dirname $model_sdc]
set stream [open $model_sdc w]
puts -nonewline $stream $constraints
close $stream
read_sdc $model_sdc

# Write the timing view and the parasitics
puts "Writing the $corner timing view"
write_timing_model -library_name autoharp_nat_$corner -cell_name autoharp_nat $handoff_dir/autoharp_nat_$corner.lib
file copy -force $build_dir/7_final.spef $handoff_dir/autoharp_nat_$corner.spef

# Write the abstract and the netlist
# These do not depend on the corner, and every session writes the same files.
puts "Writing the abstract and the netlist"
write_abstract_lef -bloat_occupied_layers $handoff_dir/autoharp_nat.lef
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/autoharp_nat.v
