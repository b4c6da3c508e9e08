# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs. It has been routed and taken through the whole
sign-off once, and it is not signed off.

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows the routed block of run r11 without its filler cells: key-table
pairs west of the spine, record pairs east of it, the corridor between the macro rows
and the power straps.

## Targets and results

The layout figures come from run r11: synthesis and placement at commit b03a196,
routing at 600b5fc and the final views at a42c109. The sign-off figures come from the
whole `signoff run` on that layout with the sources, constraints and configuration of
commit a42c109, recorded in `runs/signoff.csv`. Its verdict was SIGNOFF FAIL (24
checks passed; ir, drc, slack and electrical failed), and the four failed checks were
listed in `signoff/pending` after it. Records are in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner | -33.2 ps at SS (17 endpoints), +151.6 ps at TT, +220.9 ps at FF | sign-off `slack`, r11 | open |
| Fabric clock, setup | 2.0 ns | +509.3 ps at SS | sign-off `slack`, r11 | met |
| Scan shift, setup | 10 ns, both clocks | +5.8 ps at SS (a crossing held to one core period), +192.6 ps at TT, +302.0 ps at FF | sign-off `slack`, r11 | met |
| Hold | 8 ps uncertainty, both modes | -53.2 ps at SS, -57.7 ps at TT, -61.3 ps at FF (435 endpoints at FF), the same in both modes | sign-off `slack`, r11 | open |
| Tracker loop margin | 120 ps at SS | 113.0 ps | `scripts/loop_margin.tcl`, r11 | open |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | r11 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan, 54.9% routed (55.4% with the taps, as sign-off counts) | floorplan check, r11 | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 543,702 um of wire | sign-off `routing`, r11 | met |
| DRC | no marker | V1.S.3, 109 markers | sign-off `drc`, r11 | open |
| LVS | every pin on its net | passes | sign-off `lvs`, r11 | met |
| Static IR drop | 2% per rail, 4 mW per SRAM | 3.12% on VDD, 2.78% on VSS | sign-off `ir`, r11 | open |
| Slew and port buffers | Liberty limits, a buffer at every port | 174 pins over 320 ps at SS, 73 inputs unbuffered | sign-off `electrical`, r11 | open |
| Clocks | 60 ps clock-pin slew at TT, port registers near the mean arrival | met; insertion 425 ps at SS, skew 102 ps, port registers within 36.7 ps | sign-off `clocks`, r11 | met |
| SLVT share | at most 28% of cells | 0.33% placed | `scripts/slvt_share.tcl`, r11 | met |
| Placed cells | about 50,000 | 45,682 placed, 50,308 routed | r11 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%, every placeable square | `scripts/spare_density.tcl`, r11 | met |
| Power | reported at the workload | 140.5 mW at TT (SRAMs 117.8 mW with 4 mW each added, clock 8.3 mW, leakage 2.1 mW) | sign-off `power`, r11 | reported |
| Coverage | 90% of RTL lines and branches | 99.37% of lines, 99.29% of branches | sign-off `coverage` | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%) and 19 of 20 (95%) | sign-off `mutants` | met |
| A1 metal-only respin | both changes signed off | not started | | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage and mutants,
the constraints of both modes, synthesis, the floorplan, spare cells, scan
stitching with its shift simulation, placement, the clock tree, global and detailed
routing to zero violations, GDS, LVS, and every own check but the loop margin. The
hand-off views are written but preliminary. The sign-off groups function (bench, gatesim, coverage,
mutants), logic (size, equiv, rtl, structure, crossings) and most of layout and
timing pass on the routed block.

Open, each with its figure in `signoff/pending`: setup at SS and hold in both modes,
slew and the input port buffers, the static IR drop, the V1.S.3 DRC markers at the
grid's via stacks, and the tracker loop margin. The ECO stage that repairs setup,
hold, slew and the port buffers on the routed database works up to its detailed
route, which did not converge (r11), so the final views are built without it. The
grid keeps its rails on M1 only, as planned. Together with the lower placement density
it came with the clean detailed route, but it is the likely cause of both the IR drop
and the V1.S.3 markers, which sit at its M1-to-M5 via stacks. The A1
respin has not started. The block is not signed off.

RTL freeze: the RTL is frozen at commit b03a196, the RTL of run r11. From here on an
RTL change needs a reason from a report, a review or a failing test.

Three mutants survive within the bars. Inverting the test enable of the egress
data clock gate makes the gate transparent, which shows at the ports only between a
core reset and the first beat after it, where the interface leaves the outputs
undefined. One mutant of the engine's post-write counter acts only while the core is
in reset, and the count is always reloaded before it is read. The revisit check of the
cuckoo search compares a path entry six places back, which never shares the current
way, so that mutant is taken as equivalent by reasoning, not by proof.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off), `yosys`
with `read_slang`, `openroad`, `verilator`, `iverilog`, KLayout's Python module
(`$PYTHON_EXE`), and `rumur` for the protocol models. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs, is:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the flow through placement, `signoff run --early` on the placed
database, the floorplan check with its fault case and the fault case of the
hand-off constraint check, and prints a pass and fail count. The flow alone is
`make synth`, `make floorplan`, `make pdn` and `make place`. A stage is redone only when the content of its inputs changes.
`make model` runs the Murphi models (outside CI). `make signoff` builds every
stage to GDS and the hand-off views and then runs the whole `signoff` and the own
checks (`scripts/run_own_checks.sh`, and with `--fault` each check on its bad
input). It takes about three hours on eight threads, most of it in detailed routing
(peak 19 GB). `make eco` runs the ECO stage on the routed database, which is not yet
part of the chain. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
The block is one flat level, so no flat-timing script across a hierarchy is
needed. `NUM_WAYS` (3 or 4, default 4) sets the way count.

`make handoff` writes the hand-off views to `$(BUILD_DIR)/handoff`: the GDS, the
LEF, Liberty and SPEF for each corner, the netlist and one SDC for each mode. The SDC
is written by OpenSTA from the committed constraints on the final layout, so it
stands alone, and `scripts/handoff_sdc.sh` checks that it sources nothing and names
no path outside the folder. `make handoff-timing` compares the worst slack of the
committed constraints at every corner with that of the hand-off constraints, on the
final layout and on the hand-off netlist and SPEF alone. A respin's views are written
with `BUILD_DIR=build/autoharp_nat_a1` (or `build/autoharp_nat_liberal`) from the
final database, parasitics and GDS that its ECO scripts leave there.

The A1 changes to the RTL, model, bench and interface are patches in `eco/`, and the
frozen sources stay as they are. `make liberal-rtl` applies the liberal-mode patch
and `make a1-rtl` both patches to a copy under `$(BUILD_DIR)/eco`.
`make liberal-bench` and `make a1-bench` run the bench on that copy (`TESTS=`
picks runs), `make liberal-xprop` and `make a1-xprop` run the four-state reset
check on it, and `make liberal-bench-fault` and `make a1-bench-fault` show the new
runs failing on the A0 RTL. `scripts/run_bench.sh` runs the bench on any tree.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock gate |
| `model/` | reference model used by the bench |
| `tb/` | self-checking testbench |
| `models/` | Murphi models of the AHB handshake and the record pipeline |
| `constraints/` | SDC of the `func` and `scan_shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | A1 patches of the RTL, model, bench and interface |
| `scripts/` | own checks and small tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `tests/` | test inputs of the own checks |
