# Autoharp-NAT liberal window mode ECO

source [file join [file dirname [info script]] spare_eco.tcl]

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report_dir [file join [file dirname $output] reports]
file mkdir $report_dir
eco_open $input
set cells_before [cell_snapshot]

# Find the registers that the change reads and writes
set lookup_d [register_net lookup_en_reg D]
set verdict_d [register_net {track_verdict[1]_reg} D]
set drop_d [register_net drop_window_inc_reg D]
set readback_d [register_net {bus_rdata[2]_reg} D]
set wdata_n [register_net {bus_wdata[2]_reg} QN]
set tcp_n [register_net u_tracker.t2_tcp_reg QN]

# Take the liberal flop
# It must sit on an ungated leaf, where neither a write nor the reset waits for a
# clock gate, and on a scan chain already.
set flop [take_spare SDFHx1 spare_ctrl_flop_* [inst_centre [find_inst lookup_en_reg]] \
  {apply {{inst} {check_ungated_clock $inst; check_scan_chain $inst}}}]
set liberal_n [[$flop findITerm QN] getNet]
set flop_d [$flop findITerm D]
set changed_pins [list [$flop getName]/D [db_name {bus_rdata[2]_reg/D}] drop_window_inc_reg/D [db_name {track_verdict[1]_reg/D}]]

# Sources and functions of the patched RTL
set window_sources {
  a0 {u_tracker.t2_action[0]_reg} a1 {u_tracker.t2_action[1]_reg} newest u_tracker.t2_newest_reg
  c0 {u_tracker.t2_checks[0]_reg} c1 {u_tracker.t2_checks[1]_reg} c2 {u_tracker.t2_checks[2]_reg}
  c3 {u_tracker.t2_checks[3]_reg} c4 {u_tracker.t2_checks[4]_reg} c5 {u_tracker.t2_checks[5]_reg}
  c6 {u_tracker.t2_checks[6]_reg} c7 {u_tracker.t2_checks[7]_reg} ack u_tracker.t2_ack_flag_reg
  sender u_tracker.t2_sender_nonzero_reg receiver u_tracker.t2_receiver_nonzero_reg
}
set in_window_expression {
  (~(~(~$a0 & $a1) & $sender) | ((($newest & $c4) | (~$newest & $c0)) & (($newest & $c5) | (~$newest & $c1))))
  & (~(~(~$a0 & $a1) & $receiver & $ack) | ((($newest & $c6) | (~$newest & $c2)) & (($newest & $c7) | (~$newest & $c3))))
}
set reset_sources {mode scan_mode reset rst_core_n stage u_reset_sync.sync_stage2_q_reg}
set reset_expression {(($mode & $reset) | (~$mode & $stage))}
set bus_sources {
  request u_ctrl.req_sync_reg seen u_ctrl.req_seen_low_q_reg ack bus_ack_reg write bus_write_reg
  a2 {bus_addr[2]_reg} a3 {bus_addr[3]_reg} a4 u_ctrl.key_number_reg a5 {bus_addr[5]_reg}
  a6 {bus_addr[6]_reg} a7 {bus_addr[7]_reg} a8 {bus_addr[8]_reg} a9 {bus_addr[9]_reg}
  a10 {bus_addr[10]_reg} a11 {bus_addr[11]_reg}
}
set access_expression {($request & $seen & ~$ack)}
set ctrl_word_expression {~($a2 | $a3 | $a4 | $a5 | $a6 | $a7 | $a8 | $a9 | $a10 | $a11)}
set write_expression "($access_expression & \$write & $ctrl_word_expression)"
set tracker_sources [concat $window_sources $reset_sources [list tcp u_tracker.t2_tcp_reg hit result_valid_reg \
  valid u_tracker.t2_valid_reg verdict {track_verdict[1]_reg} lib [$flop getName]]]
set reject_expression {($a0 & $a1)}
set window_pass_expression "(($in_window_expression) | \$lib)"
set drop_expression "($reset_expression & \$hit & \$tcp & ~$reject_expression & ~($in_window_expression))"
set verdict_expression "((\$valid & \$hit & \$tcp & ($reject_expression | ~$window_pass_expression)) | (~\$valid & \$verdict))"

# Find the window check
# The forward select and the verdict read it, and the drop counter must keep the
# plain result. A NOR2 that carries it is the gate to bypass; without one, the
# nearest true net is taken and ORed with the bit by a NAND2 of both complements.
cone_sources $window_sources
set window_found [find_function [list $verdict_d $drop_d] [truth $in_window_expression]]
set window_nets {}
foreach item $window_found {
  lassign $item net inverted
  if {!$inverted && [string match NOR2x* [[[[net_driver $net] getInst] getMaster] getName]]} {
    lappend window_nets $item
  }
}
set bypass [expr {[llength $window_nets] > 0}]
if {$bypass} {
  set in_window [pick_net $window_nets 0 in_window]
  set window_gate [[net_driver $in_window] getInst]
  set window_inputs [list [[$window_gate findITerm A] getNet] [[$window_gate findITerm B] getNet]]
} else {
  set in_window [pick_net $window_found 0 in_window]
  set window_inputs {}
}
set window_loads [net_loads $in_window]

# Check that A0 matches the RTL before the change, with the bit at 0
cone_sources $tracker_sources
set lib_low [expr {~[truth {$lib}]}]
set drop_before [net_function $drop_d]
if {$drop_before != [truth $drop_expression]} {
  eco_fail "drop_window_inc D on [$drop_d getName] does not match the RTL before the change"
}
if {([net_function $verdict_d] & $lib_low) != ([truth $verdict_expression] & $lib_low)} {
  eco_fail "track_verdict\[1\] D on [$verdict_d getName] does not match the RTL before the change"
}
puts "ECO: drop_window_inc and track_verdict\[1\] match the RTL before the change"

# Find the control write strobe, the core reset and the access for the read-back
cone_sources $bus_sources
set write_nets [find_function [list $lookup_d] [truth $write_expression]]
set flop_point [inst_centre $flop]
set readback_point [nets_centre [list $readback_d]]
set ctrl_write [pick_net $write_nets 0 "CTRL write" $flop_point]
set ctrl_write_n [pick_net $write_nets 1 "CTRL write" $flop_point]
set access_n [pick_net [find_function [list $readback_d] [truth $access_expression]] 1 "bus access" $readback_point]
cone_sources $reset_sources
set reset [pick_net [find_function [list $lookup_d] [truth $reset_expression] 16] 0 rst_core_sync_n $flop_point]

# Split the write strobe into its address terms
# Those inputs of its gate that read only address bits must OR to an address other
# than CTRL, so that a NOR3 of them decodes the CTRL word for the read-back.
cone_sources [lrange $bus_sources 8 end]
set address_terms {}
set address_any 0
set strobe_gate [[net_driver $ctrl_write_n] getInst]
foreach iterm [$strobe_gate getITerms] {
  if {[[$iterm getMTerm] getIoType] != "INPUT" || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
    continue
  }
  if {![catch {cone_value [$iterm getNet]} value]} {
    lappend address_terms [$iterm getNet]
    set address_any [expr {$address_any | $value}]
  }
}
if {[llength $address_terms] != 3 || $address_any != [truth "~$ctrl_word_expression"]} {
  eco_fail "the address terms of [$strobe_gate getName] do not decode the CTRL word in three nets"
}
puts "ECO: CTRL word decoded from [join [lmap net $address_terms {$net getName}] {, }]"

# Report the slack before the change
set before [slack_session before $input $changed_pins [iterm_names $window_loads]]

# Carry the write data to the control cluster
# The data register's QN comes from an SDFHx1 among the bus registers, about 100 um
# away, and the added wire took its loads over the slew limit. Spare buffers at both
# ends carry it.
set wdata_point [inst_centre [find_inst {bus_wdata[2]_reg}]]
set wdata_near [repeat_net $wdata_n $wdata_point $flop_point 60.0 liberal_wdata_n]

# Hold the bit: D = reset & (CTRL write ? wdata[2] : bit)
# With QN = !bit and the strobe in both polarities, !(write_n & QN | write & !wdata)
# gives the held or the written value.
set write_data [wire_spare [take_spare AND2x2 spare_*gate_* $flop_point] \
  [list A $ctrl_write B $wdata_near] liberal_write_low]
set held [wire_spare [take_spare AOI21x1 spare_*gate_* $flop_point] \
  [list A1 $ctrl_write_n A2 $liberal_n B $write_data] liberal_held]
set next [wire_spare [take_spare AND2x2 spare_*gate_* $flop_point] \
  [list A $reset B $held] liberal_next]
connect_iterm $flop_d $next

# Read the bit back on bit 2 of the CTRL word
# The NOR2 stands beside the flop, so that QN drives no long wire. The capture path
# of bit 2 had 72 ps to spare on its crossing limit, and an OR behind the AOI21 that
# holds or loads it took 80. The OAI21 takes the AOI21's place instead: with the
# hold term (QN & !access) from an AND2 and the read data term X as they are,
# !(((QN & !access) | X) & !(access & CTRL word & bit)) is the old value or 1.
set readback_gate [[net_driver $readback_d] getInst]
if {![string match AOI21x* [[$readback_gate getMaster] getName]]} {
  eco_fail "bus_rdata\[2\] is not loaded through an AOI21"
}
set readback_terms [list [[$readback_gate findITerm A1] getNet] [[$readback_gate findITerm A2] getNet]]
set readback_data [[$readback_gate findITerm B] getNet]
set ctrl_word [wire_spare [take_spare NOR3x1 spare_*gate_* $readback_point] \
  [list A [lindex $address_terms 0] B [lindex $address_terms 1] C [lindex $address_terms 2]] liberal_ctrl_word]
set read_bit [wire_spare [take_spare NOR2x1 spare_*gate_* $flop_point] \
  [list A $liberal_n B $access_n] liberal_read]
set read_n [wire_spare [take_spare NAND2x1 spare_*gate_* $readback_point] \
  [list A $ctrl_word B $read_bit] liberal_read_n]
set hold_term [wire_spare [take_spare AND2x2 spare_*gate_* $readback_point] \
  [list A [lindex $readback_terms 0] B [lindex $readback_terms 1]] rdata2_hold]
set rdata [wire_spare [take_spare OAI21x1 spare_*gate_* $readback_point] \
  [list A1 $hold_term A2 $readback_data B $read_n] liberal_rdata]
connect_iterm [[find_inst {bus_rdata[2]_reg}] findITerm D] $rdata

# Pass the window check in liberal mode
# OAI21 on the NOR2's inputs gives in_window | bit, and every load of in_window moves
# onto it. A new NOR2 then gives the drop counter tcp & !in_window on the plain check.
# The spare flop's QN is too weak for the way to the tracker, so spare buffers carry
# the bit there, the last one beside the OAI21 to keep its edge sharp.
set window_point [nets_centre [concat $window_inputs [list $in_window]]]
set liberal_near [repeat_net $liberal_n $flop_point $window_point 60.0 liberal_mode_n]
if {$bypass} {
  set pass [wire_spare [take_spare OAI21x1 spare_*gate_* $window_point] \
    [list A1 [lindex $window_inputs 0] A2 [lindex $window_inputs 1] B $liberal_near] window_pass]
} else {
  set window_n [wire_spare [take_spare INVx1 spare_*gate_* $window_point] [list A $in_window] in_window_n]
  set pass [wire_spare [take_spare NAND2x1 spare_*gate_* $window_point] \
    [list A $window_n B $liberal_near] window_pass]
}
foreach iterm $window_loads {
  move_load [$iterm getInst] [[$iterm getMTerm] getName] $pass
}
set drop_gate [[net_driver $drop_d] getInst]
set window_fail [wire_spare [take_spare NOR2x1 spare_*gate_* [inst_centre $drop_gate]] \
  [list A $in_window B $tcp_n] window_fail_tcp]

# Give the drop counter's input that now reads the bit the plain check
# That input carries tcp & !(action != REJECT & pass), and the gate's other inputs
# already hold action != REJECT.
cone_sources $tracker_sources
set lib [truth {$lib}]
set half [expr {1 << ([llength $tracker_sources] / 2 - 1)}]
set rewired 0
foreach iterm [$drop_gate getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] != "SIGNAL" || [catch {cone_value [$iterm getNet]} value]} {
    continue
  }
  if {(($value & ~$lib) << $half) != ($value & $lib)} {
    puts "ECO: [$drop_gate getName]/[$mterm getName] reads the liberal bit"
    connect_iterm $iterm $window_fail
    incr rewired
  }
}
if {$rewired != 1} {
  eco_fail "$rewired inputs of [$drop_gate getName] read the liberal bit"
}

# Check the changed cones against the patched RTL
cone_sources $tracker_sources
check_function $drop_d $drop_before "drop_window_inc D"
check_function $verdict_d [truth $verdict_expression] "track_verdict\[1\] D"
check_function $pass [truth $window_pass_expression] "window_pass"
cone_sources [concat $bus_sources $reset_sources [list data {bus_wdata[2]_reg} lib [$flop getName]]]
check_function $next [truth "$reset_expression & (($write_expression & \$data) | (~$write_expression & \$lib))"] "liberal D"
check_function $ctrl_word [truth $ctrl_word_expression] "CTRL word"
check_function $read_bit [truth "$access_expression & \$lib"] "read-back"
check_function $read_n [truth "~($access_expression & \$lib & $ctrl_word_expression)"] "read-back select"
cone_sources [concat $bus_sources [list data {bus_rdata[2]_reg}]]
check_function $hold_term [truth "~\$data & ~$access_expression"] "bus_rdata\[2\] hold term"

# Route the touched nets
check_spare_budget
eco_route $report_dir
check_cells_unchanged $cells_before
write_db $output
puts "ECO: wrote $output"

# Report the slack after the change
set after [slack_session after $output $changed_pins [iterm_names [net_loads $pass]]]
puts [format "ECO: loop slack %s ps before, %s ps after; window paths %s ps before, %s ps after, cost %.1f ps" \
  [dict get $before loop] [dict get $after loop] [dict get $before through] [dict get $after through] \
  [expr {[dict get $before through] - [dict get $after through]}]]
puts "ECO: liberal window mode done"
