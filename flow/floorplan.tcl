# Autoharp-NAT floorplan

source [file join [file dirname [info script]] common.tcl]

set build_dir $::env(BUILD_DIR)
read_verilog $build_dir/1_synth.v
link_design autoharp_nat

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] == 0} {
  utl::error FLW 1 "no macros in the netlist"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Size the core
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set utilization [flow_setting FLOORPLAN_UTILIZATION 0.53]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Keep the outline of RTL freeze
# The core was sized from the netlist's cell area at 53% utilization when the RTL froze.
# It is now fixed, so that a later netlist change cannot move the outline. A derivative
# keeps the height, so that the west and east edges keep their pin positions, and sets
# its width in whole sites (FLOORPLAN_CORE_WIDTH).
set core_width [flow_setting FLOORPLAN_CORE_WIDTH 285.606]
set core_height 190.350
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  utl::error FLW 6 "core width $core_width um is not a whole number of $site_width um sites"
}

# Lay out the bands and pairs
# The width left beside the pairs and the spine is shared 40 to 47 between the west band
# (ingress, hash) and the east band (tracker, rewrite, egress, control), or in the shares
# of FLOORPLAN_BAND_SPLIT, written WEST:EAST.
set channel 14.0
set pair_width [expr {2 * $macro_width + $channel}]
set spine $channel
set bands [expr {$core_width - 4 * $pair_width - $spine}]
set band_split [split [flow_setting FLOORPLAN_BAND_SPLIT 40:47] :]
if {[llength $band_split] != 2 || ![string is double -strict [lindex $band_split 0]] || ![string is double -strict [lindex $band_split 1]]} {
  utl::error FLW 7 "band split '[join $band_split :]' is not WEST:EAST"
}
lassign $band_split west_share east_share
set west_band [expr {round($bands * double($west_share) / ($west_share + $east_share) / $site_width) * $site_width}]
set east_band [expr {$bands - $west_band}]
set corridor [expr {$core_height - 2 * $macro_height}]
if {$corridor < $channel || $west_band < $channel} {
  utl::error FLW 2 [format "core %.2f x %.2f um leaves a corridor of %.2f and a west band of %.2f um" \
    $core_width $core_height $corridor $west_band]
}

# Keep clear of the die edge for pins and their access
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# Print the derivation
puts "Floorplan derivation"
puts [format "  cell area     %10.1f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]] - [llength $macros]}]]
puts [format "  macro area    %10.1f um2 (%d x %.2f x %.2f um)" $macro_area [llength $macros] $macro_width $macro_height]
puts [format "  core target   %10.1f um2 at %.0f%% utilization" $core_target [expr {100 * $utilization}]]
puts [format "  core          %.3f x %.3f um = %.1f um2, aspect %.3f" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts [format "  utilization   %.2f%% after snapping to sites and rows" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  die           %.3f x %.3f um, margin %.2f um" $die_width $die_height $margin]
puts [format "  west band %.2f, pairs 2 x %.2f, spine %.2f, pairs 2 x %.2f, east band %.2f um" \
  $west_band $pair_width $spine $pair_width $east_band]
puts [format "  macro rows 2 x %.2f um, corridor %.2f um" $macro_height $corridor]

# Create rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro pairs
# Bank or row 0 is the western macro of its pair, mirrored so that its pins face the channel.
# The north row is also mirrored about the x axis, which brings clock, address and enables to the corridor.
set key_start [expr {$core_lx + $west_band}]
set record_start [expr {$key_start + 2 * $pair_width + $spine}]
set orientations {south {MY R0} north {R180 MX}}
puts "Macro placement"
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_key_table.*g_way\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> column member]} {
    set half_start $key_start
  } elseif {[regexp {u_conn_table.*g_row\\?\[(\d+)\\?\].*g_col\\?\[(\d+)\\?\]} $name -> member column]} {
    set half_start $record_start
  } else {
    utl::error FLW 3 "macro $name belongs to no table"
  }
  set row [expr {$column < 2 ? "north" : "south"}]
  set x [expr {$half_start + ($column % 2) * $pair_width + $member * ($macro_width + $channel)}]
  set y [expr {$row == "north" ? $core_uy - $macro_height : $core_ly}]
  set orientation [lindex [dict get $orientations $row] $member]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set excess [expr {[$box yMax] / double($dbu) - $core_uy}]
  if {$excess > 0} {
    # Snapping the pins to the M4 tracks lifted the macro over the core edge, so step it down one track
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y - round(0.048 * $dbu)}]
    set box [$inst getBBox]
  }
  $inst setPlacementStatus FIRM
  puts [format "  %-50s %-5s %-4s %8.3f %8.3f" $name $row $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Block channels under 14 um
# Rows that narrow get no taps, so a hard blockage keeps cells out of every gap between macros,
# and of any sliver that snapping leaves between a macro and the core edge.
proc block_gap {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.001 && $y2 - $y1 > 0.001} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
    puts [format "  hard blockage %.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
  }
}
foreach row {north south} {
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {($row == "north") == ($ly > $core_ly + $corridor / 2)} {
      lappend boxes [list $lx $ly $ux $uy]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$row == "north" && $core_uy - $uy < $channel} {
      block_gap $lx $uy $ux $core_uy
    }
    if {$row == "south" && $ly - $core_ly < $channel} {
      block_gap $lx $core_ly $ux $ly
    }
  }
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$gap < $channel - 0.001} {
      block_gap [lindex $west 2] [expr {min([lindex $west 1], [lindex $east 1])}] \
        [lindex $east 0] [expr {max([lindex $west 3], [lindex $east 3])}]
    }
  }
}

# Cut rows and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Order ports by bit
proc bus_ports {block args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name == $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp [format {^%s\\?\[(\d+)\\?\]$} $base] $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {[llength $bits] == 0} {
      utl::error FLW 4 "no port matches $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spread ports evenly along one edge segment
proc spread_ports {names layer edge start end} {
  global die_width die_height
  set step [expr {($end - $start) / double([llength $names])}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Quieten the per-port snap messages
suppress_message PPL 70

# Place header ports on the west and east edges
# Data runs from bit 0 at the south to bit 255 at the north, with the control bits at the corridor.
set west_ports [concat \
  [bus_ports $block hdr_in_data] \
  [bus_ports $block hdr_in_valid hdr_in_first core_ready]]
set west_ports [concat [lrange $west_ports 0 127] [lrange $west_ports 256 end] [lrange $west_ports 128 255]]
spread_ports $west_ports M4 west [expr {$core_ly + 1}] [expr {$core_uy - 1}]

set east_data [bus_ports $block hdr_out_data]
set east_ports [concat [lrange $east_data 0 127] \
  [bus_ports $block hdr_out_valid hdr_out_first hdr_out_verdict hdr_out_conn] \
  [lrange $east_data 128 255]]
spread_ports $east_ports M4 east [expr {$core_ly + 1}] [expr {$core_uy - 1}]

# Place scan ports over the west band
spread_ports [bus_ports $block scan_en scan_mode scan_in scan_out] M5 north \
  [expr {$core_lx + 1}] [expr {$key_start - 1}]

# Place the core clock and reset at the spine
set spine_center [expr {$key_start + 2 * $pair_width + $spine / 2}]
spread_ports {rst_core_n clk_core} M5 north [expr {$spine_center - 4}] [expr {$spine_center + 2}]

# Place AHB, the fabric reset and clk_fabric over the east band
set east_band_start [expr {$record_start + 2 * $pair_width}]
spread_ports [bus_ports $block \
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata ahb_hready \
  ahb_hreadyout ahb_hresp ahb_hrdata rst_fabric_n clk_fabric] M5 north \
  [expr {$east_band_start + 1}] [expr {$core_ux - 1}]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] != "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 5 "port [$bterm getName] has no place on the floorplan"
  }
}

# Write the floorplan
write_db $build_dir/2_floorplan.odb
