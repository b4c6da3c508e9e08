# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs. It has been routed and taken through the whole
sign-off twice (r11 and r13), and it is not signed off.

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows the routed block of run r13 without its filler cells: key-table
pairs west of the spine, record pairs east of it, the corridor between the macro rows
and the power straps.

## Targets and results

The layout figures come from run r13 (placement and tree at commit 3cac406, global
routing at b9dc28a, detailed routing and the final views at 9223176, all by `make`
stages in a clean worktree). The ECO stage of that run was killed before its detailed
route finished, so the final views and the sign-off read the routed database without
the ECO. The sign-off figures come from the whole `signoff run` on those views with the
sources and configuration of commit 7e39825 (the pending list of r11 still in place). Its verdict was SIGNOFF FAIL with 23 checks passed. slack and electrical were open, and ir and drc failed only because they now pass under the pending rows of r11, which are removed. clocks and record failed and are now listed in `signoff/pending`. The
recorded figures in `runs/signoff.csv` are still those of r11. Records are in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner | -35.9 ps at SS (11 endpoints, `kt_eng_rdata[268]_reg` to `match_conn[2]_reg`), met at TT, +218.7 ps at FF | sign-off `slack`, r13 | open |
| Hold | 8 ps uncertainty, both modes | met at SS, -1.7 ps at TT (1 endpoint), -6.1 ps at FF (2 endpoints), the same in both modes | sign-off `slack`, r13 | open |
| Tracker loop margin | 120 ps at SS | 113.2 ps into `u_tracker.t2_checks[1]_reg` | `scripts/loop_margin.tcl`, r13 | open |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east, held at the RTL-freeze outline | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | r13 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan, 55.45% routed | floorplan check, r13 | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 573,694 um of wire | sign-off `routing`, r13 | met |
| DRC | no marker | no marker beyond a stock block's (the V1.S.3 markers of r11 are gone) | sign-off `drc`, r13 | met |
| LVS | every pin on its net | passes | sign-off `lvs`, r13 | met |
| Static IR drop | 2% per rail, 4 mW per SRAM | 1.86% on VDD (13.0 mV), 1.94% on VSS (13.6 mV), both at (214.5, 127.0) um | sign-off `ir`, r13 | met, 1.8% aim not reached |
| Slew and port buffers | Liberty limits, a buffer at every port | 21 pins over 320 ps at SS (worst 383 ps), 5 at TT; every port buffered | sign-off `electrical`, r13 | open |
| Clocks | 60 ps clock-pin slew at TT, port registers near the mean arrival | port registers up to 45.8 ps from the mean at SS (29 of 541 over 41.7 ps), one clock pin at 66.1 ps of slew at TT | sign-off `clocks`, r13 | open |
| SLVT share | at most 28% of cells | 0.16% placed (73 cells) | `scripts/slvt_share.tcl`, r13 | met |
| Placed cells | about 50,000 | 45,746 placed, 52,754 routed | r13 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%, every placeable square; cluster spare flops on ungated leaves | `scripts/spare_density.tcl`, r13 | met |
| Power | reported at the workload | 88.3 mW at TT (SRAMs 65.0 mW with 0.7 mW each added, clock 8.4 mW, leakage 2.1 mW) | sign-off `power`, r13 | reported |
| Coverage | 90% of RTL lines and branches | passes | sign-off `coverage`, r13 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%) and 19 of 20 (95%) | sign-off `mutants`, r13 | met |
| A1 metal-only respin | both changes signed off | patches, bench runs and ECO scripts written; no A1 layout signed off | | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage, the constraints of
both modes, synthesis, the floorplan with the outline held at the RTL-freeze figures,
spare cells, scan stitching and its order by clock leaf with the shift simulation,
placement with every port buffered, the clock tree, global and detailed routing to zero
violations, GDS, LVS and the static IR drop.

Open, each with its figure in `signoff/pending`:

- Setup at SS on 11 endpoints and hold at TT and FF on 1 and 2 scan-in links (r13,
  before the ECO). The ECO stage repaired them on the extracted wires with 20 added and
  11 resized cells, but its detailed route of those nets and their neighbours was killed
  before it finished (see the record of r13), so no database after the ECO exists yet.
- 21 pins over the slew limit at SS, the same ECO's job.
- Clock port skew and clock-pin slew: 29 port registers of `clk_core` up to
  45.8 ps from the mean at SS (bar 41.7 ps), one clock pin at 66.1 ps at TT (r11
  passed both). The repairs added after the tree in r13 are the likely cause, not
  traced.
- The tracker loop margin: 113.2 ps against 120 ps after three attempts (see
  `signoff/pending`). The ECO's setup repair met it on the extracted wires but was not
  routed.
- `runs/signoff.csv` still holds r11's figures, and the static drop meets 2% but not the
  1.8% aim; its split over rails, straps and vias was not measured.
- The A1 respin: the RTL patches (`eco/*.patch`), their bench runs, the ECO scripts
  (`eco/*.tcl`), the respin sign-off configurations, the base-layer XOR and the
  hand-off SDC are written, but no A1 or liberal-only layout has been signed off, and
  no `v1.0` tag exists.

The block is not signed off. `make signoff` from a clean checkout has not been run in
one piece: r13 was built stage by stage with `make` in a clean worktree, and the
sign-off was run by hand on its views.

RTL freeze: the RTL is frozen at commit b03a196, the RTL of run r11. From here on an
RTL change needs a reason from a report, a review or a failing test. None was made.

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
(peak 27 GB, so never two detailed routes side by side on 48 GB). The ECO stage
(`make eco`) is part of the chain: the final views read its database.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make ir-breakdown` splits the worst static drop of each supply net by layer and via
level, from the sign-off folder in `SIGNOFF_DIR` (default `build/signoff`), and fails
when the parts do not add up to the sign-off's own figure within 1%.
`make ir-breakdown-fault` shows it refusing a current file cut short.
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
