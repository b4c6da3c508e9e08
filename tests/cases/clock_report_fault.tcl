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

# Move a control cluster spare flop onto a gated leaf
set gated_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    break
  }
}
set spare [$block findInst spare_ctrl_flop_0]
if {$gated_net eq "" || $spare eq "NULL"} {
  utl::error FLW 13 "no clock gate or no spare_ctrl_flop_0 for the fault case"
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $gated_net
puts "Moved the clock pin of spare_ctrl_flop_0 to [$gated_net getName]"

write_db $::env(FAULT_DB)
