# Autoharp-NAT TIME_WAIT reopen ECO

source [file join [file dirname [info script]] spare_eco.tcl]

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report_dir [file join [file dirname $output] reports]
file mkdir $report_dir
eco_open $input
set cells_before [cell_snapshot]

# Find the state step registers
# A SYN of the originator in TIME_WAIT turns from {REJECT, NONE} into
# {REOPEN, SYN_SENT}, so action[0] is cleared and next_state[0] set, and the other
# bits keep their values.
set action_flop [find_inst {u_tracker.t2_action[0]_reg}]
set state_flop [find_inst {u_tracker.t2_next_state[0]_reg}]
set action_d [[$action_flop findITerm D] getNet]
set state_d [[$state_flop findITerm D] getNet]
set changed_pins [list [db_name {u_tracker.t2_action[0]_reg/D}] [db_name {u_tracker.t2_next_state[0]_reg/D}]]

# Sources of the state step
set step_sources {
  dir u_tracker.t1_dir_reg e0 {u_tracker.t1_event[0]_reg} e1 {u_tracker.t1_event[1]_reg}
  e2 {u_tracker.t1_event[2]_reg} newest {u_tracker.t1_newest_copy[0]_reg}
  l0 {store_data[0]_reg} l1 {store_data[1]_reg} l2 {store_data[2]_reg} l3 {store_data[3]_reg}
  o0 {u_tracker.t1_older[0]_reg} o1 {u_tracker.t1_older[1]_reg} o2 {u_tracker.t1_older[2]_reg}
  o3 {u_tracker.t1_older[3]_reg}
}
set syn_expression {(~$e0 & ~$e1 & ~$e2)}
set state_expressions {}
foreach bit {0 1 2 3} {
  lappend state_expressions "((\$newest & \$l$bit) | (~\$newest & \$o$bit))"
}
lassign $state_expressions s0 s1 s2 s3
set reopen_expression "(~\$dir & $syn_expression & $s0 & $s1 & $s2 & ~$s3)"

# Check the table entry in A0
cone_sources $step_sources
set reopen [truth $reopen_expression]
set action_before [net_function $action_d]
set state_before [net_function $state_d]
if {($action_before & $reopen) != $reopen || ($state_before & $reopen) != 0} {
  eco_fail "A0 does not give a SYN in TIME_WAIT action\[0\] = 1 and next_state\[0\] = 0"
}
puts "ECO: A0 rejects a SYN in TIME_WAIT with action\[0\] = 1 and next_state\[0\] = 0"

# Find the literals of the reopen term
# Each literal is taken from a net of either polarity in the state step's fan-in.
set starts [list $action_d $state_d]
set literals {}
proc find_literal {name sources expression} {
  cone_sources $sources
  set found [find_function $::starts [truth $expression]]
  set positive [lsearch -index 1 -all -inline $found 0]
  set negative [lsearch -index 1 -all -inline $found 1]
  puts [format "ECO: %-8s %d nets, %d inverted" $name [llength $positive] [llength $negative]]
  return [list $name $positive $negative]
}
lappend literals [find_literal not_dir {dir u_tracker.t1_dir_reg} {~$dir}]
foreach bit {0 1 2} {
  lappend literals [find_literal state$bit [list newest {u_tracker.t1_newest_copy[0]_reg} l$bit "store_data\[$bit\]_reg" \
    o$bit "u_tracker.t1_older\[$bit\]_reg"] "((\$newest & \$l$bit) | (~\$newest & \$o$bit))"]
}
lappend literals [find_literal not_state3 {newest {u_tracker.t1_newest_copy[0]_reg} l3 {store_data[3]_reg} \
  o3 {u_tracker.t1_older[3]_reg}} {~(($newest & $l3) | (~$newest & $o3))}]
set syn_found [lindex [find_literal syn {e0 {u_tracker.t1_event[0]_reg} e1 {u_tracker.t1_event[1]_reg} \
  e2 {u_tracker.t1_event[2]_reg}} $syn_expression] 1]

# Share the five literals between a NAND3 of true nets and a NOR3 of inverted ones
# The split that needs the fewest spare inverters wins.
set best {}
set best_cost 99
foreach split {{0 1 2} {0 1 3} {0 1 4} {0 2 3} {0 2 4} {0 3 4} {1 2 3} {1 2 4} {1 3 4} {2 3 4}} {
  set cost 0
  for {set index 0} {$index < 5} {incr index} {
    set polarity [expr {$index in $split ? 1 : 2}]
    if {[llength [lindex $literals $index $polarity]] == 0} {
      incr cost
    }
  }
  if {$cost < $best_cost} {
    set best $split
    set best_cost $cost
  }
}

# Report the slack before the change
set before [slack_session before $input $changed_pins $changed_pins]

# Build the reopen term from the tracker cluster
set cluster [nets_centre [list $action_d $state_d]]
set true_nets {}
set inverted_nets {}
for {set index 0} {$index < 5} {incr index} {
  lassign [lindex $literals $index] name positive negative
  if {$index in $best} {
    if {[llength $positive] > 0} {
      lappend true_nets [pick_net $positive 0 $name $cluster]
    } else {
      lappend true_nets [wire_spare [take_spare INVx1 spare_tracker_gate_* $cluster] \
        [list A [pick_net $negative 1 $name $cluster]] reopen_${name}]
    }
  } else {
    if {[llength $negative] > 0} {
      lappend inverted_nets [pick_net $negative 1 $name $cluster]
    } else {
      lappend inverted_nets [wire_spare [take_spare INVx1 spare_tracker_gate_* $cluster] \
        [list A [pick_net $positive 0 $name $cluster]] reopen_${name}_n]
    }
  }
}
set syn [pick_net $syn_found 0 syn $cluster]
set three [wire_spare [take_spare NAND3x1 spare_tracker_gate_* $cluster] \
  [list A [lindex $true_nets 0] B [lindex $true_nets 1] C [lindex $true_nets 2]] reopen_state_n]
set term [wire_spare [take_spare NOR3x1 spare_tracker_gate_* $cluster] \
  [list A $three B [lindex $inverted_nets 0] C [lindex $inverted_nets 1]] reopen_state]

# Clear action[0] and set next_state[0] on a reopening SYN
set term_n [wire_spare [take_spare NAND2x1 spare_tracker_gate_* $cluster] \
  [list A $term B $syn] reopen_n]
set action_next [wire_spare [take_spare AND2x2 spare_tracker_gate_* [inst_centre $action_flop]] \
  [list A $action_d B $term_n] reopen_action]
connect_iterm [$action_flop findITerm D] $action_next
set state_next [wire_spare [take_spare AO21x1 spare_tracker_gate_* [inst_centre $state_flop]] \
  [list A1 $term A2 $syn B $state_d] reopen_state_next]
connect_iterm [$state_flop findITerm D] $state_next

# Check the new state step against the patched RTL
cone_sources $step_sources
check_function $action_next [expr {$action_before & ~$reopen}] "action\[0\] D"
check_function $state_next [expr {$state_before | $reopen}] "next_state\[0\] D"

# Route the touched nets
check_spare_budget
eco_route $report_dir
check_cells_unchanged $cells_before
write_db $output
puts "ECO: wrote $output"

# Report the slack after the change
set after [slack_session after $output $changed_pins $changed_pins]
puts [format "ECO: loop slack %s ps before, %s ps after; state step paths %s ps before, %s ps after, cost %.1f ps" \
  [dict get $before loop] [dict get $after loop] [dict get $before changed] [dict get $after changed] \
  [expr {[dict get $before changed] - [dict get $after changed]}]]
puts "ECO: TIME_WAIT reopen done"
