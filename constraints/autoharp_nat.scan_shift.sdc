# Autoharp-NAT scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls in shift
# scan_en selects SI on every scan flop and opens every clock gate, and
# scan_mode hands the core reset to the tester past its synchronizer.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Hold the core reset inactive
# The tester keeps rst_core_n high while it shifts. With scan_mode it would otherwise reach
# the core registers past the synchronizer as a plain data input.
set_case_analysis 1 [get_ports rst_core_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
# The SRAM has a typical view only, so it gets 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# Core ports, chains 0 to 7
set core_inputs [get_ports {hdr_in_* rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {hdr_out_* core_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Fabric ports, chain 8
set fabric_inputs [get_ports -filter "direction == input" {ahb_* rst_fabric_n scan_in[8]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[8]}]
set_input_delay {*}$fabric_clock -max 4000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 4000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Crossings from core to fabric
# The tester drives the two clocks from separate pins with no fixed phase, and every
# chain stays within one clock. Crossing paths keep the functional bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold across the crossing, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Crossings from fabric to core
# The same bound holds the other way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold across the crossing, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
