# Loop margin fault case
# Add 400 ps to the setup uncertainty of clk_core, which takes every loop path of the
# routed block below the 120 ps margin.
set_clock_uncertainty -setup [expr {25 + 400}] [get_clocks clk_core]
