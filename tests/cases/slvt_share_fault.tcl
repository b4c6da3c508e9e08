# SLVT share fault case

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the logic cells that have an SLVT twin
set candidates {}
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch {CORE_WELLTAP CORE_SPACER} [$master getType]] >= 0} {
    continue
  }
  # Spare cells are dont_touch and keep their masters
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour]} {
    continue
  }
  incr total
  if {$flavour == "SL"} {
    incr slvt
  } elseif {[$db findMaster ${stem}SL] != "NULL"} {
    lappend candidates [list $inst [$db findMaster ${stem}SL]]
  }
}

# Swap cells until the share reaches 35%
set wanted [expr {int(ceil(0.35 * $total)) - $slvt}]
set swapped 0
foreach candidate $candidates {
  if {$swapped >= $wanted} {
    break
  }
  lassign $candidate inst master
  if {[$inst swapMaster $master]} {
    incr swapped
  }
}
puts "Swapped $swapped of $total cells to SLVT"
if {$swapped < $wanted} {
  utl::error FLW 11 "only $swapped of $wanted cells could be swapped to SLVT"
}

write_db $::env(FAULT_DB)
