# Autoharp-NAT: cases of the respin ECO's rule-check reading
# Runs the rule_check procedure of eco/spare_eco.tcl as it stands, with the checker's
# session replaced by a copy of a prepared report, and the checker script
# eco/eco_check.tcl on bad settings. Every case must end as written below; the
# script exits 1 if any does not. Run by `make eco-check-cases` in an OpenROAD
# session (openroad -no_init -exit), which gives utl::error as the ECO sees it.
#
# Cases (reports in tests/cases/eco_check/):
#   good      report.rpt: three markers, one with two nets, one on a cell;
#             the procedure returns them with the nets' escapes removed
#   unparsed  report_bad.rpt: one bbox line without its second corner;
#             the procedure must stop with "is not understood"
#   missing   the session writes no report; the procedure must stop
#   crashed   the session ends with an error; the procedure must stop
#   box       eco/eco_check.tcl with a window of three numbers must exit non-zero
#   database  eco/eco_check.tcl with a database that does not exist must exit non-zero

set root [file normalize [file join [file dirname [info script]] .. ..]]
set cases [file join $root tests cases eco_check]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_check_cases.[pid]]
file delete -force $work
file mkdir $work

# Take the procedure's text from the ECO script without running the script
set stream [open [file join $root eco spare_eco.tcl]]
set lines [split [read $stream] \n]
close $stream
set start [lsearch -regexp $lines {^proc rule_check }]
if {$start < 0} {
  puts "eco-check cases: FAIL, no proc rule_check in eco/spare_eco.tcl"
  exit 1
}
set text ""
for {set index $start} {$index < [llength $lines]} {incr index} {
  append text [lindex $lines $index] \n
  if {[info complete $text]} {
    break
  }
}
if {![info complete $text]} {
  puts "eco-check cases: FAIL, proc rule_check in eco/spare_eco.tcl does not end"
  exit 1
}
proc eco_fail {message} {
  error "ECO stop: $message"
}
eval $text
set ::dbu 1000
set ::eco_dir [file join $root eco]

# The checker's session: copy the case's report where the procedure expects it
set ::session good
rename exec real_exec
proc exec {args} {
  switch $::session {
    good { file copy -force [file join $::cases report.rpt] $::env(ECO_CHECK_REPORT) }
    unparsed { file copy -force [file join $::cases report_bad.rpt] $::env(ECO_CHECK_REPORT) }
    missing { }
    crashed { error "child process exited abnormally" }
  }
  return ""
}

set failed 0
proc result {name ok detail} {
  puts [format "eco-check case %-9s %s: %s" $name [expr {$ok ? "as expected" : "NOT as expected"}] $detail]
  if {!$ok} {
    incr ::failed
  }
}

set box {100000 70000 150000 120000}
set database [file join $work none.odb]

# good
set ::session good
if {[catch {rule_check $work $box good $database} markers]} {
  result good 0 "stopped: $markers"
} else {
  set expected [list \
    [list {Metal Spacing} M2 {_01189_} {135167 103752 135175 103770}] \
    [list {Metal Spacing} M2 [lsort {{clknet_leaf_8_u_header_delay.g_stage[3].stage_clk} _16491_}] {137723 111690 137731 111708}] \
    [list {Min Area} M3 {inst:spare_ctrl_flop_2} {141431 75780 141439 75798}]]
  result good [expr {$markers == $expected}] "[llength $markers] markers read"
  if {$markers != $expected} {
    puts "  read:     $markers"
    puts "  expected: $expected"
  }
}

# unparsed, missing, crashed: each must stop the ECO
foreach {name pattern} {unparsed {is not understood} missing {wrote no report} crashed {session failed}} {
  set ::session $name
  if {[catch {rule_check $work $box $name $database} message]} {
    result $name [string match "*$pattern*" $message] "stopped: $message"
  } else {
    result $name 0 "returned [llength $message] markers instead of stopping"
  }
}

# The checker script on bad settings, in sessions of their own
rename exec {}
rename real_exec exec
set ::env(ECO_CHECK_REPORT) [file join $work eco_check_script.rpt]
foreach {name db window} [list box [file join $work none.odb] {1 2 3} database [file join $work none.odb] $box] {
  set ::env(ECO_CHECK_DB) $db
  set ::env(ECO_CHECK_BOX) $window
  set log [file join $work eco_check_$name.log]
  set code [catch {exec openroad -threads 1 -exit -no_init -log $log [file join $root eco eco_check.tcl] >/dev/null 2>@1}]
  if {[catch {exec grep -m 1 -i "error" $log} reason]} {
    set reason "no error line in $log"
  }
  result $name [expr {$code != 0 && ![file exists $::env(ECO_CHECK_REPORT)]}] \
    "exit [expr {$code ? "non-zero" : "zero"}], $reason"
}

file delete -force $work
if {$failed > 0} {
  puts "eco-check cases: FAIL, $failed of 6 cases not as expected"
  exit 1
}
puts "eco-check cases: 6 of 6 as expected"
exit 0
