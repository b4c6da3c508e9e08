#!/bin/sh
# SLVT share of standard cells \
exec env CHECK_ARGS="$*" openroad -no_splash -no_init -exit "$0"

# Taps (CORE WELLTAP), fill and decap (CORE SPACER) and macros (BLOCK) are
# physical or hard cells, so they are left out of the count. Tie cells count.
set limit_pct 28.0
set excluded_types {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set fault [expr {[lindex $arguments 0] == "--fault"}]
if {$fault} {
  set arguments [lrange $arguments 1 end]
}
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/autoharp_nat"}]
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
set database [expr {[llength $arguments] ? [lindex $arguments 0] : "$build_dir/4_place.odb"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Count cells by threshold flavour; return the share in percent
proc slvt_share {path} {
  if {![file readable $path]} {
    fail "slvt_share $path is missing"
  }
  puts "Reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "slvt_share $path could not be read: $message"
  }
  set block [[$db getChip] getBlock]

  set counts {L 0 R 0 SL 0}
  set excluded {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[lsearch -exact $::excluded_types $type] >= 0} {
      dict incr excluded $type
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      lappend unknown "[$inst getName] ([$master getName])"
    }
  }

  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "Counted %d standard cells: LVT %d, RVT %d, SLVT %d" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  set labels {BLOCK macros CORE_WELLTAP taps CORE_SPACER {fill and decap}}
  set left_out {}
  dict for {type count} $excluded {
    lappend left_out "$count [expr {[dict exists $labels $type] ? [dict get $labels $type] : $type}]"
  }
  puts "Left out: [expr {[llength $left_out] ? [join $left_out {, }] : {nothing}}]"
  if {[llength $unknown]} {
    fail "slvt_share [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  }
  if {$total == 0} {
    fail "slvt_share no standard cells in $path"
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

# Print the verdict on one database; return 1 when it passes
proc judge {path} {
  set share [slvt_share $path]
  set pass [expr {$share <= $::limit_pct}]
  puts [format "%s slvt_share %.2f%% of cells are SLVT, limit %.0f%%" \
    [expr {$pass ? "PASS" : "FAIL"}] $share $::limit_pct]
  return $pass
}

if {!$fault} {
  exit [expr {[judge $database] ? 0 : 1}]
}

# Write a copy with too many SLVT cells
set fault_db $checks_dir/slvt_fault/4_place.odb
file mkdir [file dirname $fault_db]
puts "Writing the fault case to $fault_db"
set ::env(SOURCE_DB) $database
set ::env(FAULT_DB) $fault_db
if {[catch {source tests/cases/slvt_share_fault.tcl} message]} {
  fail "fault the case could not be written: $message"
}

# Check the copy, which must fail
puts "Checking the fault case, which must fail"
if {[judge $fault_db]} {
  fail "fault the check passed the fault case"
}
puts "PASS fault the check failed on the fault case as expected"
