# Autoharp-NAT functional mode

# Clocks
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# Header link, west and east edges
set_input_delay {*}$core_clock -max 375 [get_ports hdr_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports hdr_in_*]
set_output_delay {*}$core_clock -max 333 [get_ports {hdr_out_* core_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {hdr_out_* core_ready}]

# AHB-Lite and fabric reset, north edge
set fabric_inputs [get_ports -filter "direction == input" {ahb_* rst_fabric_n}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max 1000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 1000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Core reset
# rst_core_n is asserted without a clock and released through the two-stage
# synchronizer in nat_reset_sync, whose second stage also drives core_ready and
# core_up. Bound its wire to one core period, so that both synchronizer flops
# see it in the same cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
# Drop removal and hold on rst_core_n, since the synchronizer absorbs a
# release close to a clock edge.
set_false_path -hold -from [get_ports rst_core_n]

# Crossings from core to fabric
# bus_ack and core_up enter nat_sync in the fabric, and bus_rdata is held
# while bus_ack is high. Bound each wire to one core period, so the data has
# settled before the synchronized ack is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Drop hold across the crossing, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Crossings from fabric to core
# bus_req enters nat_sync in the core, and bus_write, bus_addr and bus_wdata
# are held while bus_req is high. The same bound keeps them settled before
# the synchronized request is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Drop hold across the crossing, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Scan ports, north edge
# The chains are idle in this mode. The core chains' ports take the header
# link's budgets and the fabric chain's ports the AHB budgets, so that the
# last flop of a chain still meets the period of its clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 375 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 333 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[8]}]
