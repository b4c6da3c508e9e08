# Autoharp-NAT spare-cell ECO procedures

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]

set eco_state(touched) [dict create]
set eco_state(used) {}
set eco_state(taken) [dict create]
set eco_state(routed) 0

# Stop the run with a message
proc eco_fail {message} {
  utl::error FLW 90 $message
}

# Read the database
# The slack is read in sessions of its own, because the extraction held about 20 GB
# here beside the detailed router.
proc eco_open {database} {
  if {![file readable $database]} {
    eco_fail "ECO database $database is missing"
  }
  puts "ECO: reading $database"
  read_db $database
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set wired 0
  foreach net [$::block getNets] {
    if {[$net getWire] != "NULL"} {
      incr wired
    }
  }
  set ::eco_state(routed) [expr {$wired > 0}]
  puts "ECO: $wired nets carry wires"
}

# Report the slack of a database in a session of its own
# The pins are netlist pin names: endpoints of the change, and pins that its paths pass.
proc slack_session {stage database endpoints through} {
  set log [file join $::report_dir eco_slack_$stage.log]
  set ::env(ECO_SLACK_DB) $database
  set ::env(ECO_SLACK_STAGE) $stage
  set ::env(ECO_SLACK_TO) $endpoints
  set ::env(ECO_SLACK_THROUGH) $through
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  if {[catch {exec openroad -threads $threads -exit -no_init -log $log $::eco_dir/eco_slack.tcl} message]} {
    if {![regexp {ECO: .* loop} $message]} {
      eco_fail "the slack report of $database failed, see $log"
    }
  }
  set figures [dict create]
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[string match "ECO: *" $line]} {
      puts $line
    }
    if {[regexp {SS loop (\S+) ps} $line -> value]} {
      dict set figures loop $value
    }
    if {[regexp {SS changed endpoints (\S+) ps} $line -> value]} {
      dict set figures changed $value
    }
    if {[regexp {SS through the changed logic (\S+) ps} $line -> value]} {
      dict set figures through $value
    }
  }
  close $stream
  if {[dict size $figures] != 3} {
    eco_fail "the slack report of $database is incomplete, see $log"
  }
  return $figures
}

# Netlist names of some iterms
proc iterm_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Cone functions
# A net's function over a few source registers and ports is found by simulating its
# cone for every input combination at once: each value is an integer with one bit per
# combination, so that a cone of 20 sources is one pass over its gates.
proc truth_pattern {index count} {
  set width [expr {1 << $index}]
  set pattern [expr {((1 << $width) - 1) << $width}]
  set span [expr {2 * $width}]
  set size [expr {1 << $count}]
  while {$span < $size} {
    set pattern [expr {$pattern | ($pattern << $span)}]
    set span [expr {2 * $span}]
  }
  return [expr {$pattern & ((1 << $size) - 1)}]
}

# Bind source names to patterns
# Each source is an alias and a register instance or an input port. A register
# stands for its state, so its QN carries the complement.
proc cone_sources {sources} {
  global cone
  array unset cone
  set count [expr {[llength $sources] / 2}]
  set cone(mask) [expr {(1 << (1 << $count)) - 1}]
  set cone(aliases) {}
  set index 0
  foreach {alias name} $sources {
    set pattern [truth_pattern $index $count]
    set cone(alias,$alias) $pattern
    lappend cone(aliases) $alias
    set inst [$::block findInst [db_name $name]]
    if {$inst != "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [[$iterm getMTerm] getIoType] != "OUTPUT"} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          QN {set cone(net,[$net getName]) [expr {~$pattern & $cone(mask)}]}
          Q {set cone(net,[$net getName]) $pattern}
        }
      }
    } else {
      set bterm [$::block findBTerm $name]
      if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        eco_fail "source $name is neither a register nor a connected port"
      }
      set cone(net,[[$bterm getNet] getName]) $pattern
    }
    incr index
  }
}

# Expected function of an expression over the source aliases
proc truth {expression} {
  global cone
  foreach alias $cone(aliases) {
    set $alias $cone(alias,$alias)
  }
  set mask $cone(mask)
  return [expr "($expression) & \$mask"]
}

# Liberty function of a cell output, as an expression over v(PIN)
proc pin_expression {master pin} {
  global pin_expressions
  if {![info exists pin_expressions($master,$pin)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port == ""} {
      set pin_expressions($master,$pin) ""
    } else {
      set function [$port function]
      switch -- $function {
        "" {set expression ""}
        0 {set expression 0}
        1 {set expression -1}
        default {
          regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
          set expression [string map {! ~ * & + |} $expression]
        }
      }
      set pin_expressions($master,$pin) $expression
    }
  }
  return $pin_expressions($master,$pin)
}

# Output iterm or input port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master] || [string match DHL* $master] \
    || [string match DLL* $master] || [string match ICG* $master] || [[$inst getMaster] isBlock]}]
}

# Value of a net over the bound sources; an error names what lies outside them
proc cone_value {net} {
  global cone
  set name [$net getName]
  if {[info exists cone(net,$name)]} {
    return $cone(net,$name)
  }
  if {[info exists cone(outside,$name)]} {
    error $cone(outside,$name)
  }
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    set cone(outside,$name) "net $name has no driving cell"
    error $cone(outside,$name)
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    set cone(outside,$name) "register [$inst getName]"
    error $cone(outside,$name)
  }
  set master [[$inst getMaster] getName]
  set expression [pin_expression $master [[$driver getMTerm] getName]]
  if {$expression == ""} {
    set cone(outside,$name) "cell $master without a function"
    error $cone(outside,$name)
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    if {[$iterm getNet] == "NULL"} {
      set cone(outside,$name) "open pin [$inst getName]/$pin"
      error $cone(outside,$name)
    }
    if {[catch {cone_value [$iterm getNet]} value]} {
      set cone(outside,$name) $value
      error $value
    }
    set v($pin) $value
  }
  set mask $cone(mask)
  set value [expr "($expression) & \$mask"]
  set cone(net,$name) $value
  return $value
}

# Function of a net over the bound sources
proc net_function {net} {
  if {[catch {cone_value $net} value]} {
    eco_fail "the cone of [$net getName] reaches $value"
  }
  return $value
}

# Compare a net's function with the patched RTL
proc check_function {net expected what} {
  if {[net_function $net] != $expected} {
    eco_fail "$what on [$net getName] does not match the patched RTL"
  }
  puts "ECO: $what on [$net getName] matches the patched RTL in every input combination"
}

# Search the fan-in of some nets for nets that carry a function
# Returns {net inverted} pairs, nearest the start first, each net once.
proc find_function {start_nets expected {depth 12}} {
  global cone
  set inverse [expr {~$expected & $cone(mask)}]
  set found {}
  set seen [dict create]
  set frontier $start_nets
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set name [$net getName]
      if {[dict exists $seen $name] || [$net isSpecial]} {
        continue
      }
      dict set seen $name 1
      if {![catch {cone_value $net} value]} {
        if {$value == $expected} {
          lappend found [list $net 0]
        } elseif {$value == $inverse} {
          lappend found [list $net 1]
        }
      }
      set driver [net_driver $net]
      if {$driver == "NULL" || [is_register [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Pick one net of a wanted polarity from find_function's list
# With a point, the net whose driver is nearest wins, otherwise the least loaded.
proc pick_net {found inverted what {point {}}} {
  set best NULL
  set best_score 0
  foreach item $found {
    lassign $item net polarity
    if {$polarity != $inverted} {
      continue
    }
    set score [llength [$net getITerms]]
    if {[llength $point] == 2 && [net_driver $net] != "NULL"} {
      lassign [inst_centre [[net_driver $net] getInst]] x y
      set score [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best == "NULL" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best == "NULL"} {
    eco_fail "no net carries $what[expr {$inverted ? { inverted} : {}}]"
  }
  set driver [net_driver $best]
  set where [expr {$driver == "NULL" ? "a port" : "[[$driver getInst] getName] at [format {(%.1f, %.1f)} {*}[inst_centre [$driver getInst]]]"}]
  puts [format "ECO: %-30s on %s, driven by %s, %d pins" "$what[expr {$inverted ? { (inverted)} : {}}]" \
    [$best getName] $where [llength [$best getITerms]]]
  return $best
}

# Database name of a netlist name, whose brackets the database keeps escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst == "NULL"} {
    eco_fail "cell $name is not in the database"
  }
  return $inst
}

proc register_net {name pin} {
  set inst [$::block findInst [db_name $name]]
  if {$inst == "NULL"} {
    eco_fail "register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    eco_fail "register $name has no net on $pin"
  }
  return [$iterm getNet]
}

# Spare cells
# A spare is free while every signal input sits on a tie net and its output drives
# nothing. Of the free spares of a cell type the nearest to the given point is taken.
proc is_tie_net {net} {
  if {$net == "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_is_free {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [is_tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] == "OUTPUT"} {
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Centre of the cells on some nets, spares left out
proc nets_centre {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    eco_fail "no cell to place a spare near"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A check command, if given, must accept the spare too.
proc take_spare {cell pattern point {check {}}} {
  lassign $point x y
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [dict exists $::eco_state(taken) $name]} {
      continue
    }
    if {![string match ${cell}_ASAP7_75t_* [[$inst getMaster] getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    lappend candidates [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
  }
  set best NULL
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate best_distance inst
    if {$check == {} || ![catch {{*}$check $inst} message]} {
      set best $inst
      break
    }
    puts "ECO: spare [$inst getName] refused: $message"
  }
  if {$best == "NULL"} {
    eco_fail "no free spare $cell matches $pattern"
  }
  dict set ::eco_state(taken) [$best getName] 1
  lappend ::eco_state(used) $best
  puts [format "ECO: spare %-26s %-20s %5.1f um from (%.1f, %.1f)" [$best getName] \
    [[$best getMaster] getName] $best_distance $x $y]
  return $best
}

# Count the spares of the change against the budget of 30 gates
proc check_spare_budget {} {
  set gates 0
  set flops 0
  foreach inst $::eco_state(used) {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      incr gates
    }
    puts [format "ECO: used %-28s %s" [$inst getName] [[$inst getMaster] getName]]
  }
  puts "ECO: $gates spare gates and $flops spare flops used, budget 30 gates"
  if {$gates > 30} {
    eco_fail "the change uses $gates spare gates, more than 30"
  }
}

# Rewiring
# Every net whose pins change is noted, so that only those lose their wires.
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::eco_state(touched) [$net getName] $net
  }
}

proc connect_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set locked [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $locked
    touch $old
  }
  $iterm connect $net
  touch $net
}

# Wire a spare gate: inputs by pin name, output onto a new net
proc wire_spare {inst inputs output_name} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      eco_fail "[$inst getName] has no pin $pin"
    }
    if {![is_tie_net [$iterm getNet]]} {
      eco_fail "[$inst getName]/$pin is not tied"
    }
    connect_iterm $iterm $net
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [is_tie_net [$iterm getNet]]} {
      eco_fail "[$inst getName]/[$mterm getName] is left tied"
    }
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL" && [[$iterm getMTerm] getIoType] == "OUTPUT"} {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $::block $output_name]
        $iterm connect $net
      }
      touch $net
    }
  }
  $inst setDoNotTouch 1
  return $net
}

# Carry a net over a distance through spare buffers
# One buffer stands at each end and the rest evenly between, at most spacing um apart.
proc repeat_net {net from to spacing name} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  puts [format "ECO: %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" $length $x1 $y1 $x2 $y2 $count]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$count == 1 ? 0.0 : double($index) / ($count - 1)}]
    set point [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    set net [wire_spare [take_spare BUFx2 spare_*gate_* $point] [list A $net] ${name}_$index]
  }
  return $net
}

# Move one load pin to another net
proc move_load {inst pin net} {
  set iterm [$inst findITerm $pin]
  puts "ECO: move [$inst getName]/$pin from [[$iterm getNet] getName] to [$net getName]"
  connect_iterm $iterm $net
}

# Input iterms on a net, the driver left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Check that a register is clocked from an ungated leaf of clk_core
# The clock net is followed up through buffers and inverters to the port.
proc check_ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for {set step 0} {$step < 40} {incr step} {
    if {$net == "NULL"} {
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == "clk_core"} {
        puts "ECO: [$inst getName] is clocked from clk_core through [expr {[llength $path] - 1}] buffers, leaf [lindex $path 0]"
        return [lindex $path 0]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      error "its clock passes $master [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "its clock does not reach clk_core"
}

# Check that a flop sits on a scan chain: SI driven and QN reaching a scan input or port
proc check_scan_chain {inst} {
  set si [[$inst findITerm SI] getNet]
  if {$si == "NULL" || [net_driver $si] == "NULL" && [llength [$si getBTerms]] == 0} {
    error "it has no scan input"
  }
  set net [[$inst findITerm QN] getNet]
  for {set step 0} {$step < 10 && $net != "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      puts "ECO: [$inst getName] shifts into port [[lindex [$net getBTerms] 0] getName]"
      return
    }
    set next NULL
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        puts "ECO: [$inst getName] shifts into [$load getName]"
        return
      }
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "it is not on a scan chain"
}

# Route the touched nets again
# Only the touched nets are routed. Each keeps the part of its A0 wire that serves
# its remaining pins, and a session of its own routes the new pins on M2 to M7 with
# every other net held as fixed wiring. The wires are copied back here.
# A placed database has no wires yet, so it is left to the full route.
proc eco_route {report_dir} {
  set nets [dict values $::eco_state(touched)]
  puts "ECO: [llength $::eco_state(used)] spare cells used, [llength $nets] nets touched"
  foreach net $nets {
    puts "ECO:   net [$net getName] ([llength [$net getITerms]] pins)"
  }
  if {!$::eco_state(routed)} {
    puts "ECO: the database has no wires, so the touched nets are not routed here"
    return
  }
  lassign [wire_walk $nets] before_um before_vias m1_before

  # Route in sessions of their own
  # The route database keeps A0's wires of the touched nets, so that the route
  # session can keep what serves their remaining pins.
  set database [file join $report_dir eco_route.odb]
  set names_file [file join $report_dir eco_route_nets.txt]
  set keepout_file [file join $report_dir eco_route_keepouts.txt]
  set wires_file [file join $report_dir eco_route_wires.txt]
  write_db $database
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: destroyed the wires of $destroyed nets"
  set stream [open $names_file w]
  puts $stream [join [lmap net $nets {$net getName}] \n]
  close $stream
  set ::env(ECO_ROUTE_DB) $database
  set ::env(ECO_ROUTE_NETS) $names_file
  set ::env(ECO_ROUTE_KEEPOUTS) $keepout_file
  set ::env(ECO_ROUTE_WIRES) $wires_file
  set ::env(ECO_ROUTE_REPORTS) $report_dir

  # Route, check the rules around the new wires, and route again where they fail
  # The route session holds every other net as special wiring. Its router keeps
  # clear of that by plain spacing, but not by the corner-to-corner rule, so a
  # corner of a new wire can come closer to a held one than that rule allows, and
  # the router's own patch against such a corner can leave it too close still. A
  # kept part of a net is a fixed pin there, so a via enclosure left alone on it can
  # break the minimum area unseen. The rule check after each round therefore reads
  # the spliced database in a session of its own and counts the markers on routed
  # nets that the same window of the ECO's input database does not have.
  # A lone line under the minimum area gets a patch of the length it needs, and the
  # check runs again. Each further round starts again from the route database with
  # a routing keep-out on the marker's layer over each marker found so far, grown by
  # 4 nm on every side; the keep-outs stand only in the route session's copy of the
  # database. A new wire cannot touch one and keeps its plain spacing from it, so it
  # leaves the marked place. The rounds stop after ECO_SPACING_ROUNDS (4 unless set);
  # markers that remain are written to eco_spacing_remaining.rpt, marked NOT
  # REPAIRED, and left for sign-off's routing and DRC checks to judge.
  set max_rounds [expr {[info exists ::env(ECO_SPACING_ROUNDS)] ? $::env(ECO_SPACING_ROUNDS) : 4}]
  set grow [expr {round(0.004 * $::dbu)}]
  set keepouts {}
  set remaining_file [file join $report_dir eco_spacing_remaining.rpt]
  file delete -force $remaining_file
  for {set round 1} {1} {incr round} {
    set stream [open $keepout_file w]
    foreach keepout $keepouts {
      puts $stream $keepout
    }
    close $stream
    route_sessions $report_dir
    set steps_by_net [copy_wires $wires_file $nets]
    puts "ECO: round $round copied the wires of [dict size $steps_by_net] nets, [llength $keepouts] keep-outs"
    if {$round == 1} {
      set window [check_window $nets]
      if {$window == {}} {
        break
      }
      set baseline [rule_check $report_dir $window input $::env(ECO_INPUT)]
      puts "ECO: rule check of the input: [llength $baseline] markers in the window"
    }
    set markers [new_markers [rule_check $report_dir $window $round] $baseline $nets $round]
    if {[patch_min_area $markers $steps_by_net] > 0} {
      set markers [new_markers [rule_check $report_dir $window ${round}_patched] $baseline $nets ${round}_patched]
    }
    if {[llength $markers] == 0} {
      break
    }
    if {$round >= $max_rounds} {
      set stream [open $remaining_file w]
      foreach marker $markers {
        puts $stream $marker
      }
      close $stream
      puts "ECO: NOT REPAIRED: [llength $markers] rule-check markers on routed nets remain after $round rounds, listed in $remaining_file"
      break
    }
    foreach marker $markers {
      lassign $marker type layer sources box
      # A keep-out over a net's own short line would bar the net from itself
      if {$type == "Min Area"} {
        continue
      }
      lassign $box x1 y1 x2 y2
      set keepout [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
      if {$keepout ni $keepouts} {
        lappend keepouts $keepout
        puts "ECO: keep-out on $layer from ([expr {double([lindex $keepout 1]) / $::dbu}], [expr {double([lindex $keepout 2]) / $::dbu}]) to ([expr {double([lindex $keepout 3]) / $::dbu}], [expr {double([lindex $keepout 4]) / $::dbu}]) for $type of [join $sources {, }]"
      }
    }
    foreach net $nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  file delete {*}[glob -nocomplain [file rootname $database]*.odb [file rootname $database]*.def]

  # Count the router's violations and compare the wires
  set violations 0
  if {[file exists $report_dir/6_eco_drc.rpt]} {
    set stream [open $report_dir/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      puts "ECO: net [$net getName] has no wire after routing"
    }
  }
  lassign [wire_walk $nets] after_um after_vias m1_after
  set added 0
  foreach shape $m1_after {
    set index [lsearch -exact $m1_before $shape]
    if {$index < 0} {
      incr added
      puts "ECO: new on M1: $shape"
    } else {
      set m1_before [lreplace $m1_before $index $index]
    }
  }
  foreach shape $m1_before {
    puts "ECO: gone from M1: $shape"
  }
  puts "ECO: M1 shapes of the touched nets: [llength $m1_after] after routing, $added new, [llength $m1_before] gone"
  puts [format "ECO: router %d nets, wire %.1f um and %d vias before, %.1f um and %d vias after, %d violations, %d unrouted" \
    [llength $nets] $before_um $before_vias $after_um $after_vias $violations $unrouted]
  if {$violations > 0 || $unrouted > 0} {
    eco_fail "the ECO route left $violations violations and $unrouted unrouted nets"
  }
}

# Run the access and route sessions, and stop on the first that fails
# Old logs are removed first, so that a stale one is never read as this run's.
proc route_sessions {report_dir} {
  file delete -force $::env(ECO_ROUTE_WIRES) $report_dir/6_eco_drc.rpt
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  foreach step {access route} {
    set log [file join $report_dir eco_route_$step.log]
    file delete -force $log
    set ::env(ECO_ROUTE_STEP) $step
    puts "ECO: $step session, log $log"
    if {[catch {exec openroad -threads $threads -exit -no_init -log $log $::eco_dir/eco_route.tcl >/dev/null 2>@1}]} {
      set errors {}
      if {[file exists $log]} {
        set stream [open $log]
        set errors [lsearch -all -inline -regexp [split [read $stream] \n] {^(\[ERROR|Error)}]
        close $stream
      }
      foreach line $errors {
        puts "  $line"
      }
      eco_fail "the ECO route's $step session failed, see $log"
    }
  }
  if {![file exists $::env(ECO_ROUTE_WIRES)]} {
    eco_fail "the ECO route wrote no wires, see $report_dir"
  }
  foreach step {access route} {
    set stream [open [file join $report_dir eco_route_$step.log]]
    foreach line [split [read $stream] \n] {
      if {[regexp {^(ECO route:|\[INFO DRT-0199\]|\[INFO GRT-0018\]|Total wire length =|Total number of vias =)} $line]} {
        puts "  $line"
      }
    }
    close $stream
  }
}

# Copy the new wires in, for the named nets only
# Returns the steps of each copied wire by net name.
proc copy_wires {wires_file nets} {
  set names [lmap net $nets {$net getName}]
  set stream [open $wires_file]
  set copied [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name steps
    set net [$::block findNet $name]
    if {$net == "NULL" || $name ni $names || [$net getWire] != "NULL"} {
      eco_fail "net $name of the ECO route cannot take its wire here"
    }
    if {[llength $steps] > 0} {
      copy_wire $net $steps
      dict set copied $name $steps
    }
  }
  close $stream
  return $copied
}

# The window of the rule check: the nets' wires and 2 um around them, in database units
proc check_window {nets} {
  set x1 ""
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$x1 == ""} {
        lassign [list $x $y $x $y] x1 y1 x2 y2
      } else {
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
      }
    }
  }
  if {$x1 == ""} {
    return {}
  }
  set margin [expr {2 * $::dbu}]
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Run the router's checker on a window of a database, in a session of its own
# The router keeps the design that its first check read, so a second drt::check_drc
# in this session would judge the first round's wires again (r17's second round, and
# the first trial of the keep-outs, reported the first round's markers unchanged).
# With no database given, this session's database is written and checked.
# Returns {type layer sources box} for every marker, sources as net names (or
# inst:NAME for a cell), the box in database units.
proc rule_check {report_dir box tag {database {}}} {
  set file [file join $report_dir eco_spacing_$tag.rpt]
  set log [file join $report_dir eco_check_$tag.log]
  file delete -force $file $log
  set written 0
  if {$database == {}} {
    set database [file join $report_dir eco_check.odb]
    write_db $database
    set written 1
  }
  puts [format "ECO: checking the rules of %s from (%.1f, %.1f) to (%.1f, %.1f)" [file tail $database] \
    {*}[lmap value $box {expr {double($value) / $::dbu}}]]
  set ::env(ECO_CHECK_DB) $database
  set ::env(ECO_CHECK_BOX) $box
  set ::env(ECO_CHECK_REPORT) $file
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  if {[catch {exec openroad -threads $threads -exit -no_init -log $log $::eco_dir/eco_check.tcl >/dev/null 2>@1}]} {
    eco_fail "the rule check session failed, see $log"
  }
  if {$written} {
    file delete -force $database
  }
  if {![file exists $file]} {
    eco_fail "the rule check wrote no report $file"
  }
  set markers {}
  set type ""
  set sources {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set sources {}
      foreach source $text {
        # The report escapes brackets as DEF does
        regsub -all {\\(.)} $source {\1} source
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend sources $name
        } else {
          lappend sources $source
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
      set box [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $::dbu)}}]
      lappend markers [list $type $layer [lsort -unique $sources] $box]
    } elseif {[string trim $line] != ""} {
      eco_fail "the rule check's line '$line' in $file is not understood"
    }
  }
  close $stream
  return $markers
}

# The markers that the ECO made
# A marker counts when it names one of the nets and was not in the same window of the
# ECO's input database. The checker marks shapes of one net alone all over the window
# on A0's own wiring too (r17, liberal: 179 such markers in the window, where A0's
# detailed route and sign-off's routing check count none), and those stand in the
# input's check as well. Everything else that names a routed net counts: corners that
# the route session's router does not see against held wiring, and shapes that
# were fixed pins there, such as a lone via enclosure that breaks the minimum area.
proc new_markers {markers baseline nets tag} {
  set names [lmap net $nets {$net getName}]
  set counted {}
  set old 0
  foreach marker $markers {
    lassign $marker type layer sources box
    set ours 0
    foreach name $sources {
      if {$name in $names} {
        set ours 1
      }
    }
    if {!$ours} {
      continue
    }
    if {$marker in $baseline} {
      incr old
      continue
    }
    lappend counted $marker
    puts "ECO: rule check: $type on $layer of [join $sources {, }] at ([join [lrange $box 0 1] {, }]) - ([join [lrange $box 2 3] {, }])"
  }
  puts "ECO: rule check $tag: [llength $counted] new markers on routed nets, $old as in the input, [llength $markers] in the window"
  return $counted
}

# Give a lone line of a routed net that breaks the minimum area the length it needs
# A marker of the minimum area on one routed net alone, whose box is one wire width
# across, gets a patch over the box, lengthened equally at both ends along the layer's
# direction to the layer's area. Returns the number of patches.
proc patch_min_area {markers steps_by_net} {
  set tech [[ord::get_db] getTech]
  set patched 0
  foreach marker $markers {
    lassign $marker type layer sources box
    if {$type != "Min Area" || [llength $sources] != 1 || ![dict exists $steps_by_net [lindex $sources 0]]} {
      continue
    }
    set name [lindex $sources 0]
    set layer_object [$tech findLayer $layer]
    lassign $box x1 y1 x2 y2
    set width [$layer_object getWidth]
    set area [expr {round([$layer_object getArea] * $::dbu * $::dbu)}]
    set horizontal [expr {[$layer_object getDirection] == "HORIZONTAL"}]
    set across [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
    set along [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
    if {$across != $width} {
      puts "ECO: minimum area of $name on $layer is no single line, not patched"
      continue
    }
    set needed [expr {int(ceil(double($area) / $width))}]
    set grow [expr {int(ceil(max(0, $needed - $along) / 2.0))}]
    if {$horizontal} {
      lassign [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2] px1 py1 px2 py2
    } else {
      lassign [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]] px1 py1 px2 py2
    }
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set net [$::block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set steps [concat [dict get $steps_by_net $name] [list [list path $layer ROUTED] [list point $cx $cy] \
      [list rect [expr {$px1 - $cx}] [expr {$py1 - $cy}] [expr {$px2 - $cx}] [expr {$py2 - $cy}]]]]
    copy_wire $net $steps
    dict set steps_by_net $name $steps
    incr patched
    puts "ECO: patch on $layer of $name from ($px1, $py1) to ($px2, $py2) for its minimum area"
  }
  return $patched
}

# Write a wire from the steps that the route session read from its decoder
# The steps replay in their order, so junction numbers point at the same points.
proc copy_wire {net steps} {
  set tech [[ord::get_db] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {$encoder newPath [$tech findLayer [lindex $arguments 0]] [lindex $arguments 1]}
      junction {$encoder newPath [lindex $arguments 0] [lindex $arguments 2]}
      point {$encoder addPoint {*}$arguments}
      techvia {$encoder addTechVia [$tech findVia [lindex $arguments 0]]}
      via {
        set via [$::block findVia [lindex $arguments 0]]
        if {$via == "NULL"} {
          eco_fail "via [lindex $arguments 0] of net [$net getName] is not in this block"
        }
        $encoder addVia $via
      }
      rect {$encoder addRect {*}$arguments}
      iterm {$encoder addITerm [[$::block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]}
      bterm {$encoder addBTerm [$::block findBTerm [lindex $arguments 0]]}
    }
  }
  $encoder end
}

# Walk the wires of some nets
# Returns the wire length in um, the via count and the shapes on M1: wire segments
# and vias with their bottom on M1, each as text without the net. A path that starts
# at a pin opens on M1 and leaves at once through V1, so only two points in one
# path make a segment.
proc wire_walk {nets} {
  set length 0
  set vias 0
  set m1 {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set point {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] == 2 && $next != $point} {
          lassign $point x1 y1
          lassign $next x2 y2
          set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
          if {$layer == "M1"} {
            lappend m1 "M1 wire $x1 $y1 $x2 $y2"
          }
        }
        set point $next
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        incr vias
        set bottom [[$via getBottomLayer] getName]
        if {$bottom == "M1"} {
          lappend m1 "[$via getName] $point"
        }
        set layer [expr {$layer == $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  return [list [expr {double($length) / $::dbu}] $vias [lsort $m1]]
}

# Snapshot the cells and their places, to show after the change that none moved
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc check_cells_unchanged {before} {
  set after [cell_snapshot]
  set changed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "ECO: cell $name removed"
      incr changed
    } elseif {[dict get $after $name] != $state} {
      puts "ECO: cell $name changed from $state to [dict get $after $name]"
      incr changed
    }
  }
  if {[dict size $after] != [dict size $before]} {
    puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added"
    incr changed
  }
  if {$changed > 0} {
    eco_fail "the ECO changed $changed cells"
  }
  puts "ECO: [dict size $after] cells, none added, moved, resized or removed"
}
