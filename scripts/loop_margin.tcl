#!/bin/sh
# Tracker loop margin \
exec env CHECK_ARGS="$*" openroad -no_splash -no_init -exit "$0"

# The respin adds spare gates to the tracker's next-state path, so A0's loop endpoints must
# keep this much setup slack at SS on the final layout, with the plain constraints. A
# respin build has spent the reserve and is checked with LOOP_MARGIN_PS=0.
set margin_ps 120.0
if {[info exists ::env(LOOP_MARGIN_PS)]} {
  set margin_ps $::env(LOOP_MARGIN_PS)
}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set fault [expr {[lindex $arguments 0] == "--fault"}]
foreach {name value} [list BUILD_DIR build/autoharp_nat PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set build_dir $::env(BUILD_DIR)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Read the slow corner, the final database and its parasitics
source flow/config.tcl
foreach path [list $build_dir/7_final.odb $build_dir/7_final.spef constraints/autoharp_nat.func.sdc] {
  if {![file readable $path]} {
    fail "loop_margin $path is missing"
  }
}
define_corners SS
foreach vt $vt_flavours {
  foreach template $liberty_templates {
    read_liberty -corner SS [string map [list <vt> $vt <corner> SS] $template]
  }
}
read_liberty -corner SS $macro_lib
puts "Reading $build_dir/7_final.odb"
read_db $build_dir/7_final.odb
read_spef -corner SS $build_dir/7_final.spef
set ::clock_tree_built 1
read_sdc constraints/autoharp_nat.func.sdc

# Collect the loop endpoints
set endpoints {}
foreach pattern $loop_endpoint_patterns {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    fail "loop_margin no register matches $pattern"
  }
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[string match */D [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
}
if {[llength $endpoints] == 0} {
  fail "loop_margin no data pin found on the loop registers"
}
puts "Timing [llength $endpoints] loop endpoints at SS"

# Print the worst loop path and the verdict; return 1 when it passes
proc judge {} {
  set paths [find_timing_paths -to $::endpoints -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "loop_margin no constrained path reaches the loop endpoints"
  }
  set worst [lindex $paths 0]
  set slack_ps [expr {[$worst slack] * 1e12}]
  set endpoint [get_full_name [$worst pin]]
  report_checks -to $::endpoints -path_delay max -format full_clock_expanded -digits 1
  set pass [expr {$slack_ps >= $::margin_ps}]
  puts [format "%s loop_margin %.1f ps at SS into %s, margin %.1f ps" \
    [expr {$pass ? "PASS" : "FAIL"}] $slack_ps $endpoint $::margin_ps]
  return $pass
}

if {!$fault} {
  exit [expr {[judge] ? 0 : 1}]
}

# Tighten the clock, which must take the loop below its margin
puts "Reading the fault case tests/cases/loop_margin_fault.sdc"
if {[catch {source tests/cases/loop_margin_fault.sdc} message]} {
  fail "fault the case could not be read: $message"
}
if {[judge]} {
  fail "fault the check passed the fault case"
}
puts "PASS fault the check failed on the fault case as expected"
