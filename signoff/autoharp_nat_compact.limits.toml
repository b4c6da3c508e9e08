# Autoharp-NAT compact derivative: the specification's limits for the block autoharp_nat_compact,
# the A0 RTL with the liberal window mode in a smaller outline. Every limit is A0's; only the
# outline goal differs.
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

# 15% less die area than A0's 56,439.9 um2: A0's die height of 194.670 um and a width
# of at most 246.437 um (246.402 um at whole sites).
[[goal]]
figure = "die_area_um2"
max = 47973
