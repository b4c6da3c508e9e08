# Autoharp-NAT clock edits of the ECO stage

# Move stray clock pins to the nearest leaf of their own branch
# The tree's stray pass covers the ungated register tree only. On a gated branch one
# register stood 97 um from its leaf buffer (rec_data[378]_reg in r13) and took 66 ps
# of clock slew at TT against the 60 ps limit. A leaf net is named after the branch
# that it belongs to, so a pin only moves between leaves of one clock gate.
proc move_stray_clock_pins {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set branches [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> branch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend branches $branch [list $net $x $y]
      }
    }
  }

  set touched {}
  dict for {branch leaves} $branches {
    foreach leaf $leaves {
      lassign $leaf net driver_x driver_y
      set strays {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $limit} {
          lappend strays [list $iterm $x $y $distance]
        }
      }
      foreach stray $strays {
        lassign $stray iterm x y distance
        set best $net
        set best_distance $distance
        foreach other $leaves {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best_distance * 2 > $distance} {
          puts [format "  %-40s stays on %s, %.1f um, no leaf of its branch nearer" \
            [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}]]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend touched [$net getName] [$best getName]
        puts [format "  %-40s %6.1f um from %s, now %5.1f um on %s" [[$iterm getInst] getName] \
          [expr {$distance / double($dbu)}] [$net getName] [expr {$best_distance / double($dbu)}] [$best getName]]
      }
    }
  }
  puts "Moved [expr {[llength $touched] / 2}] stray clock pins"
  return [lsort -unique $touched]
}

# Delay the leaves of early port registers
# Sign-off holds every register on a port path within 5% of the period of its clock's
# mean arrival, since the port budgets count from that mean. The ingress capture branch
# came out 36 to 44 ps early at SS in r13, so each leaf with early port registers gets one
# buffer in front of them. Arrivals here are the late ones at SS, while sign-off takes
# the midpoint of early and late, hence the division by the late derate.
proc delay_early_port_registers {clock_name guard_ps buffer_cell} {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_name]
  set bar [expr {0.05 * [get_property $clock period]}]
  set limit [expr {$bar - $guard_ps}]

  # Find the registers on port paths
  set sources [get_property $clock sources]
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    set is_clock 0
    foreach clock_port [all_clocks] {
      if {[get_full_name $port] in [lmap source [get_property $clock_port sources] {get_full_name $source}]} {
        set is_clock 1
      }
    }
    if {!$is_clock} {
      lappend inputs $port
    }
  }
  set ports [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ports [get_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [get_ports -filter "direction==output"] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ports [get_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
  }

  # Measure the clock's mean arrival over its registers
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  puts [format "%s: %d registers, mean late arrival %.1f ps, port bar %.1f ps, limit %.1f ps" \
    $clock_name [dict size $arrivals] $mean $bar $limit]

  # Group the early port registers by leaf
  set early [dict create]
  dict for {pin arrival} $arrivals {
    set offset [expr {($arrival - $mean) / 1.05}]
    if {![dict exists $ports [file dirname $pin]] || $offset > -$limit} {
      continue
    }
    dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin $offset]
  }

  # Insert a buffer in front of them on each leaf
  set added {}
  set count 0
  dict for {leaf entries} $early {
    set pins [lmap entry $entries {lindex $entry 0}]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    incr count
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $leaf -load_pins [get_pins $pins] \
      -location $location -buffer_name port_skew_buf_$count -net_name port_skew_net_$count]
    lappend added port_skew_buf_$count
    puts [format "  %-50s %3d port registers, earliest %6.1f ps from the mean" $leaf [llength $pins] $worst]
  }
  puts "Inserted [llength $added] buffers in front of early port registers"
  return $added
}
