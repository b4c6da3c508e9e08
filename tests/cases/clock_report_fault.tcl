# Clock report fault case

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Trace hdr_out_valid back through buffers and inverters to its flop
set net [[$block findBTerm hdr_out_valid] getNet]
set register ""
for {set depth 0} {$depth < 6 && $register == ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == ""} {
    break
  }
  if {[$driver findITerm CLK] != "NULL"} {
    set register $driver
    break
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    break
  }
  set net [[lindex $inputs 0] getNet]
}
if {$register == ""} {
  utl::error FLW 12 "no flop found behind hdr_out_valid"
}

# Take its clock pin off the leaf and onto the clock port net
set clock_net [[$block findBTerm clk_core] getNet]
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $clock_net
puts "Moved the clock pin of [$register getName] to [$clock_net getName]"

write_db $::env(FAULT_DB)
