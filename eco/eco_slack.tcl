# Autoharp-NAT ECO slack report

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(ECO_SLACK_DB)
set stage $::env(ECO_SLACK_STAGE)
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_platform_settings

# Extract the routed wires, or estimate them from placement
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    incr wired
    break
  }
}
if {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $database]_eco_slack.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Worst setup slack at SS into or through some pins, in ps
proc worst_slack {option pins} {
  if {[llength $pins] == 0} {
    return [list inf none]
  }
  set paths [find_timing_paths $option $pins -path_delay max -corner SS -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list inf none]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]]
}

proc named_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet $name]
  }
  return $pins
}

# Report each corner, the tracker loop, and the pins of the change
foreach corner $corners {
  puts [format "ECO: %-7s %s  setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $stage $corner \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
set loop_pins {}
foreach pattern $loop_endpoint_patterns {
  foreach cell [get_cells -quiet $pattern] {
    lappend loop_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
  }
}
lassign [worst_slack -to $loop_pins] loop loop_pin
puts "ECO: $stage SS loop $loop ps into $loop_pin ([llength $loop_pins] endpoints, margin [expr {$loop_setup_uncertainty_ps - 25}] ps)"
lassign [worst_slack -to [named_pins $::env(ECO_SLACK_TO)]] changed changed_pin
puts "ECO: $stage SS changed endpoints $changed ps into $changed_pin"
lassign [worst_slack -through [named_pins $::env(ECO_SLACK_THROUGH)]] through through_pin
puts "ECO: $stage SS through the changed logic $through ps into $through_pin"
