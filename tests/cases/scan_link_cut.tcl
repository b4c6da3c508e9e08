# Scan link cut case

read_db $::env(PLACE_DB)
set block [ord::get_db_block]

# Find the middle flop of chain 3
set stream [open $::env(SCAN_CHAINS)]
set names {}
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line ,] chain position name
  if {$chain == 3} {
    lappend names $name
  }
}
close $stream
if {[llength $names] < 2} {
  utl::error FLW 60 "chain 3 has [llength $names] flops in $::env(SCAN_CHAINS)"
}
set name [lindex $names [expr {[llength $names] / 2}]]
set inst [$block findInst $name]
if {$inst == "NULL"} {
  utl::error FLW 61 "$name is not in $::env(PLACE_DB)"
}

# Leave its SI open
puts "Cutting the link into $name, flop [expr {[llength $names] / 2}] of [llength $names] on chain 3"
[$inst findITerm SI] disconnect

write_verilog $::env(NETLIST)
