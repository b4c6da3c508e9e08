# Autoharp-NAT synthesis

yosys -import
source flow/config.tcl

set num_ways $::env(NUM_WAYS)
set work_dir $build_dir/synth
file mkdir $work_dir $report_dir

proc synth_liberty {vt} {
    return [string map [list <vt> $vt <corner> $::synth_corner] $::liberty_templates]
}

proc dont_use_args {} {
    set args {}
    foreach pattern $::synth_dont_use {
        lappend args -dont_use $pattern
    }
    return $args
}

# Read the macro, the clock gate and the mapped cells as black boxes
puts "synth: reading RTL with NUM_WAYS=$num_ways"
read_liberty -lib $macro_lib
read_liberty -lib [lindex [synth_liberty R] end]
foreach lib [synth_liberty $synth_vt] {
    read_liberty -lib $lib
}

# Elaborate
read_slang --top $design_top -G NUM_WAYS=$num_ways {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $design_top

# Keep every synchronizer flop
# Only the two flops of the reset synchronizer in nat_reset_sync have an
# asynchronous reset, and its second stage also drives core_ready and core_up.
# The mark keeps opt and the mapping steps from merging, removing or rebuilding
# either stage, so that the netlist holds both stages as the RTL writes them.
# Mapping to gates drops the mark, so it is set again once these flops are
# single bits.
set async_flops {t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre}
setattr -set keep 1 {*}$async_flops
synth -top $design_top -flatten -noabc -run :fine
simplemap {*}$async_flops
setattr -set keep 1 {t:$_*DFF*}

# Map generic gates, flat
# Carry chains become Han-Carlson prefix trees in place of the ripple of
# the default map, and ABC maps them later without the platform adder cells.
# Yosys warns of latches on the loop index j of that map but builds none,
# so the warning is demoted to a log line.
logger -nowarn {Latch inferred for signal .*_lcu_han_carlson}
synth -top $design_top -flatten -noabc -extra-map $synth_carry_map -run fine:
opt_clean -purge

# Name flops after their outputs
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
set seq_liberty [lindex [synth_liberty $synth_vt] end]
dfflibmap -liberty $seq_liberty {*}[dont_use_args]
opt

# Map logic for delay
# The default ABC script of Yosys runs dc2 and fraig, which fold the prefix
# trees back into ripple chains and cost about 400 ps on the tracker window
# checks, so ABC gets its own script.
puts "synth: mapping logic for $synth_abc_delay_ps ps"
set abc_script $work_dir/abc.script
set channel [open $abc_script w]
puts $channel [join $synth_abc_script \n]
close $channel
set constraint_file $work_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel
set liberty_args {}
foreach lib [synth_liberty $synth_vt] {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script -D $synth_abc_delay_ps -constr $constraint_file {*}$liberty_args {*}[dont_use_args]
opt_clean -purge

# Swap flops for scan flops
# SI stays open until the chains are stitched by location after global
# placement, which is also how the early sign-off run tells them unstitched.
set scan_map_file $work_dir/scan_map.v
set channel [open $scan_map_file w]
foreach {plain scan} $scan_flop_map {
    set suffix _ASAP7_75t_$synth_vt
    puts $channel "module $plain$suffix (input D, input CLK, output QN);"
    puts $channel "  $scan$suffix _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(), .QN(QN));"
    puts $channel "endmodule"
}
close $channel
set flop_list $work_dir/scan_flops.txt
select -set scan_flops t:DFFHQNx*_ASAP7_75t_$synth_vt n:$scan_keep_pattern %d
select -write $flop_list @scan_flops
techmap -map $scan_map_file @scan_flops

# Tie every scan enable to the port
set channel [open $flop_list]
set scan_cells [split [string trim [read $channel]] \n]
close $channel
puts "synth: connecting SE of [llength $scan_cells] scan flops to $scan_enable_port"
yosys cd $design_top
foreach cell_path $scan_cells {
    set cell [lindex [split $cell_path /] end]
    tee -q connect -port $cell SE $scan_enable_port
}
yosys cd ..

# Tie constants and buffer port feedthroughs
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
setundef -zero
splitnets
insbuf -buf {*}$synth_buffer
opt_clean -purge

# Write the netlist
tee -q -o $report_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Report cells and area
set stat_args [list -liberty $macro_lib]
foreach vt [lsort -unique [list $synth_vt R]] {
    foreach lib [synth_liberty $vt] {
        lappend stat_args -liberty $lib
    }
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $work_dir/stat_standard_cells.txt stat {*}$stat_args t:$macro_name %n

# Sum cells by kind and flavour
set channel [open $report_dir/synth_stat.txt]
set stat_text [read $channel]
close $channel
array set count {total 0 macro 0 flop 0 scan_flop 0 clock_gate 0 buffer 0 tie 0 inverter 0 L 0 R 0 SL 0}
foreach line [split $stat_text \n] {
    if {![regexp {^\s*(\d+)\s+\S+\s+(\S+)$} $line -> number cell]} {
        continue
    }
    if {$cell eq $macro_name} {
        incr count(macro) $number
        incr count(total) $number
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        continue
    }
    incr count(total) $number
    incr count($vt) $number
    switch -glob $cell {
        SDF* {incr count(flop) $number; incr count(scan_flop) $number}
        DFF* {incr count(flop) $number}
        ICG* {incr count(clock_gate) $number}
        BUF* {incr count(buffer) $number}
        TIE* {incr count(tie) $number}
        INV* {incr count(inverter) $number}
    }
}
set area_pattern {Chip area for module [^:]*: ([0-9.]+)}
regexp $area_pattern $stat_text -> total_area
set channel [open $work_dir/stat_standard_cells.txt]
regexp $area_pattern [read $channel] -> standard_area
close $channel
set standard_cells [expr {$count(total) - $count(macro)}]
set summary [list \
    "total cells          $count(total)" \
    "logic cells          [expr {$count(total) - $count(buffer) - $count(tie)}] (without buffers and ties)" \
    "standard cells       $standard_cells" \
    "macros               $count(macro)" \
    "flops                $count(flop) ($count(scan_flop) scan)" \
    "clock gates          $count(clock_gate)" \
    "inverters            $count(inverter)" \
    "buffers              $count(buffer)" \
    "tie cells            $count(tie)" \
    "area                 [format %.1f $total_area] um2" \
    "standard cell area   [format %.1f $standard_area] um2" \
    "macro area           [format %.1f [expr {$total_area - $standard_area}]] um2"]
foreach vt {L R SL} {
    set share [expr {100.0 * $count($vt) / max($standard_cells, 1)}]
    lappend summary [format "%-20s %d (%.1f%% of standard cells)" "${vt}VT cells" $count($vt) $share]
}
set channel [open $report_dir/synth_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts "synth: NUM_WAYS=$num_ways"
puts [join $summary \n]
