include = "signoff/autoharp_nat_compact.limits.toml"
design = "$build/src/design.json"
patience = 3

# The compact derivative: the A0 RTL with the liberal-mode patch, synthesized as a new
# netlist and laid out in an outline 15% smaller than A0's (specification, section
# "Compact derivative"). The liberal mode is ordinary logic here, not spare cells, and
# the TIME_WAIT change stays out. Clocks, modes, constraints, crossings, port budgets and
# the inserted scan ports are A0's. make writes the patched RTL, reference model and
# bench to $build/src, with their design.json, as for the liberal build.
[vars]
build = "build/autoharp_nat_compact"
final = "7_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/autoharp_nat.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/autoharp_nat.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync_stage2_q_reg"]
modes = ["func"]
reason = "the core's reset release reaches the fabric side only through the two-stage core_up synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bus_req_reg", "bus_ack_reg"]
reason = "four-phase request and acknowledge between clk_fabric and clk_core, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["bus_addr[*]_reg", "bus_wdata[*]_reg", "bus_write_reg", "u_ctrl.key_number_reg"]
reason = "address, write data and direction are held by the fabric side from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["bus_rdata[*]_reg"]
to = ["ahb_hrdata[*]_reg"]
reason = "read data is held by the core side from the acknowledge until the request falls"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes word transfers only, so the byte address bits go unread, and it ignores burst type, protection and the SEQ/NONSEQ distinction"

# core_ready shows the parser the core's reset release, so it takes the header link's output budget
[[timing.port]]
name = "core_ready"
modes = ["func"]
output_ns = [0.0, 0.333]

# The scan ports are idle in the functional mode, where each chain's ports take
# the budgets of their clock's interface: the header link for the core chains
# and the AHB for the fabric chain.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]
