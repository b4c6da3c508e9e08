# Floorplan fault case

read_db $::env(PLACE_DB)
set block [ord::get_db_block]

# Turn the first key macro of way 0 back to R0
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_key_table.*g_way\\?\[0\\?\].*g_bank\\?\[0\\?\]} [$inst getName]]} {
    puts "Turning [$inst getName] from [$inst getOrient] to R0"
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set turned 1
  }
}
if {!$turned} {
  utl::error FLW 10 "no macro of way 0, bank 0"
}

# Move hdr_out_valid to the west edge
puts "Moving hdr_out_valid to the west edge"
place_pin -pin_name hdr_out_valid -layer M4 -location {0 10} -force_to_die_boundary -placed_status

write_db $::env(FAULT_DB)
