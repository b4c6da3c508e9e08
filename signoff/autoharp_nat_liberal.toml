include = "signoff/autoharp_nat.limits.toml"
design = "$build/src/design.json"
patience = 3

# This build is A0 with the liberal window change alone, made with spare cells on the
# A0 routed database. It ships if the TIME_WAIT change is not released.
# scripts/apply_eco.sh writes the patched RTL, reference model and bench to
# $build/src, with their design.json.
[vars]
build = "build/autoharp_nat_liberal"
base = "build/autoharp_nat"
final = "7_final"

# Netlist synthesized from the patched RTL, and the database after the liberal ECO script
[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# Metal-only change against the A0 database
# The liberal window flop is a spare flop that A0 already clocks from a core leaf and
# stitches into a chain, and the ECO script adds, moves and removes no cell.
# The M1 item of the check counts the M1 enclosure of every V1 via as an M1 shape. The
# respin joins spare pins, and its routes reach the pins of the nets that it touches,
# through V1 vias that the ECO route places inside the cells' M1 pins, so the M1 mask
# stays A0's; the XOR of every layer through M1 against A0's GDS checks the mask
# itself (scripts/xor_base.sh). The except list holds the nets whose M1 items differ
# from A0's, every one of them a net that the ECO script touched (reports/
# eco_route_nets.txt of the build). It was written by scripts/m1_changed_nets.py from
# the final DEFs of run r17 (make m1-nets).
[frozen]
start = "$base/$final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
except = [
  "_03764_", "_27497_", "liberal_ctrl_word", "liberal_held",
  "liberal_mode_n_0", "liberal_mode_n_1", "liberal_next", "liberal_rdata",
  "liberal_read", "liberal_read_n", "liberal_wdata_n_0", "liberal_wdata_n_1",
  "liberal_write_low", "rdata2_hold", "spare_square_8_6_1_low_0", "spare_square_9_3_2_low_0",
  "window_fail_tcp", "window_pass",
]
reason = "V1 vias added or removed inside M1 pins by the spare-cell rewiring and the rerouting of the touched nets; the M1 mask is unchanged, as the base-layer XOR against A0 shows"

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
