#!/bin/sh
# Clock insertion delay and skew \
exec env CHECK_ARGS="$*" openroad -no_splash -no_init -threads 4 -exit "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set fault [expr {[lindex $arguments 0] == "--fault"}]
if {$fault} {
  set arguments [lrange $arguments 1 end]
}
foreach {name value} [list BUILD_DIR build/autoharp_nat PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Pick the latest stage from clock tree synthesis on
if {[llength $arguments]} {
  set database [lindex $arguments 0]
} else {
  set stages [lsort -dictionary [glob -nocomplain $::env(BUILD_DIR)/\[5-9\]_*.odb]]
  if {![llength $stages]} {
    fail "database no post-CTS database (5_cts.odb or later) in $::env(BUILD_DIR)"
  }
  set database [lindex $stages end]
}
if {![file readable $database]} {
  fail "database $database is missing"
}

if {$fault} {
  # Write a copy with one port register taken off its leaf
  set fault_db $checks_dir/clock_fault/5_cts.odb
  file mkdir [file dirname $fault_db]
  puts "Writing the fault case to $fault_db"
  if {[catch {exec env SOURCE_DB=$database FAULT_DB=$fault_db \
      openroad -no_splash -no_init -exit tests/cases/clock_report_fault.tcl 2>@1} output]} {
    puts $output
    fail "fault the case could not be written"
  }
  if {![regexp {Moved the clock pin of (\S+) } $output -> moved]} {
    puts $output
    fail "fault the case did not name the register it moved"
  }
  puts "Moved the clock pin of $moved to the clock port"

  # Run the check on the copy, which must fail on the port skew of that register
  puts "Checking the fault case, which must fail"
  set status [catch {exec env CHECK_ARGS=$fault_db openroad -no_splash -no_init -threads 4 -exit \
    [info script] 2>@1} output]
  set results [lsearch -all -inline -not -regexp [split $output "\n"] {^\[(INFO|WARNING)|^child process exited}]
  puts [join $results "\n"]
  set caught {}
  foreach line $results {
    if {[regexp {^FAIL (port_skew/\S+/clk_core) .* at (\S+), limit} $line -> item register] && $register == $moved} {
      lappend caught $item
    }
  }
  if {!$status} {
    fail "fault the check passed the fault case"
  }
  foreach line $results {
    if {[regexp {^FAIL (spare_leaves/ctrl) } $line -> item]} {
      lappend caught $item
    }
  }
  if {[lsort $caught] != {port_skew/FF/clk_core port_skew/SS/clk_core spare_leaves/ctrl}} {
    fail "fault the check did not name $moved in port_skew at SS and FF and the gated spare flop ([join $caught {, }])"
  }
  puts "PASS fault the check failed on [join [lsort $caught] {, }] at $moved as expected"
  exit 0
}

# Read the design with propagated clocks
source flow/common.tcl
puts "Reading $database"
read_db $database
set clock_tree_built 1
read_sdc constraints/autoharp_nat.func.sdc
apply_platform_settings
estimate_parasitics -placement

# Limits for registers on port paths
# ASAP7 registers on port paths must lie within 5% of the period or 30 ps of
# the mean arrival, whichever is larger.
set port_share 0.05
set port_least 30.0

set failures 0
proc result {name pass detail} {
  puts [format "%s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr ::failures
  }
}

# Find the active edge of a register clock pin
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] == "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Collect the early or late clock arrival of a pin as {clock corner} -> ps
proc arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark == "^" ? "rise" : "fall"}]]
    set time [expr {1e12 * ([$path arrival] - $edge_time)}]
    set key [list $clock $corner]
    if {[dict exists $found $key]} {
      set time [tcl::mathfunc::$side $time [dict get $found $key]]
    }
    dict set found $key $time
  }
  $paths finish
  return $found
}

# Measure every clock pin, midway between early and late as sign-off does
sta::worst_slack_cmd max
set latency {}
set macro_latency {}
set ideal {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set is_macro [string match fakeram* [[[$pin instance] cell] name]]
  if {$edge == ""} {
    if {!$is_macro} {
      incr unclocked
    }
    continue
  }
  if {[sta::is_ideal_clock $pin]} {
    lappend ideal [get_full_name $pin]
  }
  set early [arrivals $vertex $edge min]
  set late [arrivals $vertex $edge max]
  dict for {key time} $late {
    if {![dict exists $early $key]} {
      continue
    }
    set mid [expr {($time + [dict get $early $key]) / 2}]
    if {$is_macro} {
      dict set macro_latency {*}$key [get_full_name [$pin instance]] $mid
    } else {
      dict set latency {*}$key [get_full_name [$pin instance]] $mid
    }
  }
}
puts "Measured [dict size $latency] clocks, $unclocked register pins without an active clock edge"
result tree [expr {[dict size $latency] > 0 && [llength $ideal] == 0}] \
  "[llength $ideal] register clock pins with an ideal clock"
foreach pin [lrange $ideal 0 4] {
  puts "    $pin"
}

# Find the registers on constrained port paths
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "Found [dict size $port_registers] registers on port paths"

# Report each clock at each corner
proc spread {pins} {
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts [format "Clock      corner  sinks  min ps  mean ps  max ps  skew ps"]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set period [expr {1e12 * [[sta::find_clock $clock] period]}]
  set bar [expr {max($port_share * $period, $port_least)}]
  foreach corner {SS FF} {
    if {![dict exists $latency $clock $corner]} {
      result latency/$corner/$clock 0 "no register clock pin has an arrival"
      continue
    }
    set registers [dict get $latency $clock $corner]
    lassign [spread $registers] low mean high
    set register_mean $mean
    puts [format "%-10s %-6s %6d %7.1f %8.1f %7.1f %8.1f" $clock $corner [dict size $registers] $low $mean $high \
      [expr {$high - $low}]]
    if {[dict exists $macro_latency $clock $corner]} {
      set macros [dict get $macro_latency $clock $corner]
      lassign [spread $macros] low mean high
      puts [format "  macros   %-6s %6d %7.1f %8.1f %7.1f %8.1f" $corner [dict size $macros] $low $mean $high \
        [expr {$high - $low}]]
    }

    # Hold the port registers to the mean
    set worst -1
    set worst_register ""
    set over 0
    set count 0
    dict for {register time} $registers {
      if {![dict exists $port_registers $register]} {
        continue
      }
      incr count
      set offset [expr {abs($time - $register_mean)}]
      if {$offset > $bar} {
        incr over
      }
      if {$offset > $worst} {
        set worst $offset
        set worst_register $register
      }
    }
    if {$count == 0} {
      result port_skew/$corner/$clock 0 "no register of this clock found on a port path"
    } else {
      result port_skew/$corner/$clock [expr {$worst <= $bar}] [format \
        "%.1f ps from the mean at %s, limit %.1f ps; %d of %d port registers over" \
        $worst $worst_register $bar $over $count]
    }
  }
}

# List the cluster spare flops with their leaves
# A respin flop without a reset pin is cleared through D during reset, so the spare flops
# beside the tracker and the control decode must sit on leaves that no clock gate stops.
proc gate_on_path {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "$master without an A pin"
    }
    set net [$input getNet]
  }
  return "no port within 32 stages"
}
set block [ord::get_db_block]
puts "Cluster spare flops"
puts [format "  %-28s %-40s %s" flop leaf gate]
foreach cluster {tracker ctrl} {
  set flops 0
  set gated 0
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_flop_* [$inst getName]]} {
      continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set gate [expr {$net eq "NULL" ? "unclocked" : [gate_on_path $net]}]
    if {$gate ne ""} {
      incr gated
    }
    puts [format "  %-28s %-40s %s" [$inst getName] $leaf [expr {$gate eq "" ? "ungated" : $gate}]]
  }
  result spare_leaves/$cluster [expr {$flops >= 2 && $gated == 0}] \
    "$flops spare flops, $gated behind a clock gate or unclocked"
}

puts "Clock pin slew is not measured here, because the flow has no typical corner"
if {$failures} {
  puts "Clock report failed: $failures item(s)"
  exit 1
}
puts "Clock report passed"
