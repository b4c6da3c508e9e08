# Autoharp-NAT power grid

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Follow-pin rails on M1 and M2 are joined by V1 along every row, and the M2 rails reach the
# M5 straps through via stacks. M6 and M8 both run west to east, so the sparse M7 straps
# are the only crossing between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps stand 10.8 um apart, half the pitch of the first layout, because the
# macros draw their current down through M7, M6 and M5 to their M4 pins, and signals use
# about 1% of M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4

# Connect the core layers
# The via pitches keep the V6 and V8 arrays at the spacing of the DRC deck, which is wider
# than the spacing that pdngen takes from the LEF.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the SRAM supply pins with M5
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Add M5 straps at the channel edges
# The core straps stand 5.4 um apart wherever the macros leave them, so the M2 rails
# beside a macro can run up to 5.4 um from its halo to the first via stack, and two
# thirds of A0's drop lay in such a stub. With PDN_CHANNEL_STRAPS set, each row of cells
# beside a macro gets a VDD and VSS pair 0.25 um inside the halo edge, over the macro's
# height, with pdngen's own stacks to every rail of its net and vias to the M6 straps.
# A side that already has a strap of each net within 1 um of the halo, or where a new
# strap would come within 0.3 um of another M5 shape, is left as it is.
if {[flow_setting PDN_CHANNEL_STRAPS 0]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.08 * $dbu)}]
  set inset [expr {round(0.25 * $dbu)}]
  set width [expr {round(0.12 * $dbu)}]
  set pitch [expr {round(0.192 * $dbu)}]
  set clearance [expr {round(0.3 * $dbu)}]
  set reach [expr {round(1.0 * $dbu)}]
  set m5 [$tech findLayer M5]

  # Find pdngen's vias from M2 to M6
  set via_of [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] != "NULL"} {
          set via [$sbox getBlockVia]
          set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
          if {![dict exists $via_of $pair]} {
            dict set via_of $pair $via
          }
        }
      }
    }
  }
  foreach pair {M2-M3 M3-M4 M4-M5 M5-M6} {
    if {![dict exists $via_of $pair]} {
      utl::error FLW 8 "pdngen made no $pair via to copy for the channel straps"
    }
  }

  # Collect the M5 shapes and the macro sides that face cells
  set m5_boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] == $m5} {
          lappend m5_boxes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set core [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channel_dbu [expr {round(14.0 * $dbu)}]
  set added 0
  set skipped 0
  foreach macro $macro_boxes {
    lassign $macro lx ly ux uy
    foreach side {west east} {
      # Skip a side that abuts a macro or a blocked channel
      set edge [expr {$side == "west" ? $lx : $ux}]
      set free [expr {$side == "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
      foreach other $macro_boxes {
        lassign $other olx oly oux ouy
        if {$oly >= $uy || $ouy <= $ly || $other == $macro} {
          continue
        }
        if {$side == "west" && $oux <= $lx} {
          set free [expr {min($free, $lx - $oux)}]
        } elseif {$side == "east" && $olx >= $ux} {
          set free [expr {min($free, $olx - $ux)}]
        }
      }
      if {$free < $channel_dbu} {
        continue
      }

      # Place the pair, VDD nearest the macro
      set direction [expr {$side == "west" ? -1 : 1}]
      set start [expr {$edge + $direction * ($halo + $inset)}]
      set straps {}
      foreach net_name {VDD VSS} offset [list 0 $pitch] {
        set near [expr {$start + $direction * $offset}]
        set far [expr {$near + $direction * $width}]
        lappend straps [list $net_name [expr {min($near, $far)}] [expr {max($near, $far)}]]
      }

      # Keep sides that are served already, and clear of other straps
      set served 1
      set blocked 0
      foreach strap $straps {
        lassign $strap net_name x1 x2
        set near_enough 0
        foreach box $m5_boxes {
          lassign $box box_net bx1 by1 bx2 by2
          if {$by1 >= $uy || $by2 <= $ly} {
            continue
          }
          if {$bx1 < $x2 + $clearance && $bx2 > $x1 - $clearance} {
            set blocked 1
          }
          set distance [expr {$side == "west" ? $lx - $halo - $bx2 : $bx1 - $ux - $halo}]
          if {$box_net == $net_name && $distance >= 0 && $distance <= $reach} {
            set near_enough 1
          }
        }
        if {!$near_enough} {
          set served 0
        }
      }
      if {$served || $blocked} {
        incr skipped
        continue
      }

      # Draw the straps with their stacks and M6 vias
      foreach strap $straps {
        lassign $strap net_name x1 x2
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $m5 $x1 $ly $x2 $uy STRIPE
        lappend m5_boxes [list $net_name $x1 $ly $x2 $uy]
        set x [expr {($x1 + $x2) / 2}]
        foreach other_wire [$net getSWires] {
          foreach sbox [$other_wire getWires] {
            if {[$sbox isVia] || [$sbox xMin] > $x1 || [$sbox xMax] < $x2} {
              continue
            }
            set layer [[$sbox getTechLayer] getName]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$y <= $ly || $y >= $uy} {
              continue
            }
            if {$layer == "M2" && [$sbox getWireShapeType] == "FOLLOWPIN"} {
              foreach pair {M2-M3 M3-M4 M4-M5} {
                odb::dbSBox_create $swire [dict get $via_of $pair] $x $y STRIPE
              }
            } elseif {$layer == "M6"} {
              odb::dbSBox_create $swire [dict get $via_of M5-M6] $x $y STRIPE
            }
          }
        }
      }
      incr added
    }
  }
  puts "Channel straps: $added macro sides got a VDD and VSS pair, $skipped were served or blocked"
}

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
