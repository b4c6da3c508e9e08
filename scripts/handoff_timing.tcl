# Autoharp-NAT hand-off constraint timing

source [file join [file dirname [info script]] .. flow config.tcl]

set build_dir $::env(BUILD_DIR)
set label $::env(TIMING_LABEL)
set timing_sdc $::env(TIMING_SDC)

# Read Liberty for the corners of the session
# A session on the layout takes all three corners, as the hand-off constraints were
# written. A session on the hand-off views takes one, as an integrator would.
set timing_corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : {SS TT FF}}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach vt $vt_flavours {
    foreach template $liberty_templates {
      read_liberty -corner $corner [string map [list <vt> $vt <corner> $corner] $template]
    }
  }
  read_liberty -corner $corner $macro_lib
}

# Read the final layout, or the hand-off netlist in plain OpenSTA
if {[info exists ::env(TIMING_VIEWS)]} {
  set handoff_dir $build_dir/handoff
  read_verilog $handoff_dir/autoharp_nat.v
  link_design autoharp_nat
  foreach corner $timing_corners {
    read_spef -corner $corner $handoff_dir/autoharp_nat_$corner.spef
  }
} else {
  read_db $build_dir/7_final.odb
  foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/7_final.spef
  }
}

set ::clock_tree_built 1
read_sdc $timing_sdc

# Find the worst slack of a group of paths in ps, or "none"
proc worst_slack {corner delay args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

# Report each corner's worst slack overall, from the inputs and to the outputs
# The port groups are listed apart because a wrong port delay seldom sets the worst path.
foreach corner $timing_corners {
  foreach {check delay} {setup max hold min} {
    puts [format "slack %s %s %s all %s" $label $corner $check [worst_slack $corner $delay]]
    puts [format "slack %s %s %s inputs %s" $label $corner $check [worst_slack $corner $delay -from [all_inputs -no_clocks]]]
    puts [format "slack %s %s %s outputs %s" $label $corner $check [worst_slack $corner $delay -to [all_outputs]]]
  }
}
