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
# Each SRAM draws 4 mW on top of its Liberty power for the drop analysis.
macro_mw = { fakeram_256x128 = 4.0 }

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
