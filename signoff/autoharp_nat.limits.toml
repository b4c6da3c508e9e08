# Autoharp-NAT: the specification's limits for the block autoharp_nat.
kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; the bar is twice that, since synthesis settings alone move the count by half.
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2

[power]
# Each SRAM draws 4 mW in the drop analysis. The macro's Liberty already charges
# 2.69 pJ a cycle on its clock pin and 129 uW of leakage, 3.36 mW at 1.2 GHz with
# the clock running every cycle, so 0.7 mW is added to each instance.
macro_mw = { fakeram_256x128 = 0.7 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_mpps"
min = 600.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# The outline at RTL freeze: die 289.926 x 194.670 um, from 53% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 56430
max = 56450
