# Static drop estimate before detailed routing

set database $::env(IR_DB)
set power_file $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set supply_volts 0.7

foreach path [list $database $power_file] {
  if {![file readable $path]} {
    puts "ir_estimate: FAIL $path is missing"
    exit 1
  }
}
file mkdir $out_dir

# Read the power of each cell type from a sign-off run
# The instances of another netlist have other names, so each instance takes the mean
# power of its master in that run. Clock-tree cells switch every cycle, so they are
# averaged apart from the same masters in the data paths. A master that the run did not
# have falls back to the same master in another threshold flavour, a clock-tree cell to
# its master in the data paths, and then to the mean of the function at any drive. A cell
# without any of these stops the estimate.
proc power_key {name master} {
  foreach pattern {clkbuf_* clkload* *_feed_buffer port_skew_buf_*} {
    if {[string match $pattern $name]} {
      return $master:clock
    }
  }
  return $master
}

proc flavourless {key} {
  return "~[regsub {_ASAP7_75t_(L|R|SL)} $key {}]"
}

proc family {key} {
  return "^[regsub {[0-9]*x[0-9p]+(f)?$} [regsub {:clock$} [flavourless $key] {}] {}]"
}

set stream [open $power_file]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "ir_estimate: FAIL $power_file has the header '$header'"
  exit 1
}
set sums [dict create]
set counts [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "ir_estimate: FAIL $power_file line $line_number: unparsed '$line'"
    exit 1
  }
  set key [power_key [string map {\\ {}} [lindex $fields 0]] [lindex $fields 1]]
  foreach name [list $key [flavourless $key] [family $key]] {
    dict incr counts $name
    dict set sums $name [expr {[dict exists $sums $name] ? [dict get $sums $name] + [lindex $fields 5] : [lindex $fields 5]}]
  }
}
close $stream

# Load the database and give each instance its power
# Cells added after the grid (the clock tree, repair buffers) reach the supply nets only
# at the route stage's global_connect, so it runs here first.
read_db $database
global_connect
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set total 0.0
set missing {}
set powered 0
set fallbacks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  set key [power_key [string map {\\ {}} [$inst getName]] $master]
  foreach fallback [list [flavourless $key] $master [flavourless $master] [family $master]] {
    if {[dict exists $sums $key]} {
      break
    }
    set key $fallback
    incr fallbacks
  }
  if {![dict exists $sums $key]} {
    lappend missing $key
    continue
  }
  set watts [expr {[dict get $sums $key] / [dict get $counts $key]}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr powered
}
if {[llength $missing] > 0} {
  puts "ir_estimate: FAIL [llength $missing] instances of masters without power: [lrange [lsort -unique $missing] 0 9]"
  exit 1
}
puts [format "ir_estimate: %d instances, %.2f mW, %d fallback steps" $powered [expr {$total * 1e3}] $fallbacks]

# Use the sign-off analysis's sheet and cut resistances
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed each net over its M9 pins
# As in sign-off, the pins become plain straps and one pin holds the feed boxes.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set sources {}
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend sources [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $sources] == 0} {
    puts "ir_estimate: FAIL $name has no pins to feed it"
    exit 1
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source $sources {
    odb::dbBox_create $pin {*}$source
  }
  $pin setPlacementStatus FIRM
}

# Solve both nets and report the worst drop
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv -enable_em -em_outfile $out_dir/$name.current.csv
}
puts "ir_estimate: done, voltage and current files in $out_dir"
