# Autoharp-NAT hand-off constraint check

set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set modes {func scan_shift}

# SDC commands a hand-off view may use
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers current_design current_instance
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  set_units set_hierarchy_separator
}

set failures 0
proc result {name pass detail} {
  puts [format "%s %-8s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}

# Log a source command from the view
proc sourced {args} {
  result source 0 "$::where sources [join $args]"
  return ""
}

# Read one command without acting on it
proc accepted {args} {
  return [join $args]
}

# Check that each path in a command lies inside the hand-off folder
# Object names never start with a slash or a dot, so only such words are taken as paths.
proc check_paths {where directory text} {
  foreach {match path} [regexp -all -inline {(?:^|[\s\{\[\"])((?:/|~|\.\.?/)[^\s\}\]\"]*)} $text] {
    set resolved [file normalize [file join $directory $path]]
    if {$resolved ne $::handoff_dir && ![string match $::handoff_dir/* $resolved]} {
      result path 0 "$where names $path outside $::handoff_dir"
    }
  }
}

# Check one view command by command
# Each command runs in an interpreter that knows only the SDC commands, so a Tcl variable,
# a helper procedure or a file command fails there.
proc check_view {sdc_file} {
  set where_file [file tail $sdc_file]
  set stream [open $sdc_file]
  set lines [split [read $stream] \n]
  close $stream

  set sandbox [interp create]
  foreach command [$sandbox eval {info commands}] {
    if {$command ni {rename}} {
      $sandbox eval [list rename $command {}]
    }
  }
  foreach command $::sdc_commands {
    interp alias $sandbox $command {} accepted
  }
  interp alias $sandbox source {} sourced
  interp alias $sandbox set {} accepted
  $sandbox eval {rename rename {}}

  set clocks 0
  set count 0
  set command ""
  set first_line 0
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first_line $line_number
    }
    append command $line \n
    if {![info complete $command] || [regexp {\\\n$} $command]} {
      continue
    }
    set ::where "$where_file:$first_line"
    set where $::where
    check_paths $where [file dirname $sdc_file] $command
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name eq "set" && ![regexp {^\s*set\s+sdc_version\s+[0-9.]+\s*$} $command]} {
      result command 0 "$where sets a Tcl variable"
    } elseif {[catch {$sandbox eval $command} message]} {
      if {[string match "can't read*" $message]} {
        result variable 0 "$where reads a variable: $message"
      } else {
        result command 0 "$where: $message"
      }
    }
    if {$name in {create_clock create_generated_clock}} {
      incr clocks
    }
    incr count
    set command ""
  }
  interp delete $sandbox

  if {$command ne ""} {
    result command 0 "$where_file:$first_line starts a command that never ends"
  }
  result clocks [expr {$clocks > 0}] "$where_file has $count commands and $clocks clocks"
}

# Check every mode's view
puts "Checking the hand-off constraints in $handoff_dir"
foreach mode $modes {
  set sdc_file $handoff_dir/autoharp_nat.$mode.sdc
  if {![file readable $sdc_file]} {
    result missing 0 "$sdc_file is missing"
    continue
  }
  set before $failures
  check_view $sdc_file
  if {$failures == $before} {
    puts "PASS view     [file tail $sdc_file] stands alone"
  }
}

if {$failures > 0} {
  puts "Hand-off constraint check failed: $failures finding(s)"
  exit 1
}
puts "Hand-off constraint check passed"
exit 0
