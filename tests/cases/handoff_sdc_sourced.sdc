# Hand-off constraint fault case
# The functional constraints copied into the hand-off as they are committed. They source
# the sign-off helper and take the port budgets from its procedures through variables.
set_units -time ps -capacitance fF
current_design autoharp_nat
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 375 [get_ports hdr_in_*]
set_output_delay {*}$core_clock -max 333 [get_ports {hdr_out_* core_ready}]
read_sdc ../../constraints/autoharp_nat.scan_shift.sdc
