# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs. A0 is signed off: run r16 built it with one
`make signoff` from an empty build folder, and every check of the sign-off passed. The
run's own verdict was FAIL only because the pending list still held the slew row,
which sign-off asked to remove; with the row removed, `signoff run` on the same build
gives SIGNOFF PASS (r16b). The A1 respin and its liberal-only build are not signed off.

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows the final block of run r16 without its filler cells: key-table
pairs west of the spine, record pairs east of it, the corridor between the macro rows
and the power straps.

## Targets and results

The figures come from run r16: `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit
708492e in a clean clone with an empty build folder, from synthesis through the ECO
stage, GDS, hand-off views, spare map, the whole `signoff run` and the own checks. Its
verdict was FAIL on `electrical` alone, whose only failing item said that nothing fails
under the pending row of the slew misses. Commit 490ace6 removed that row, and r16b
ran `signoff run` with `--record` on the same build folder (no stage rebuilt) to give the
verdict and `runs/signoff.csv`. The flow of this commit is that of 708492e. Records are
in `runs/` (`runs/r16_clean_signoff.rst`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner, both modes | +5.8 ps at SS (`rec_conn[8]_reg` to `u_tracker.t1_older[165]_reg`), +148.6 ps at TT, +204.5 ps at FF; scan_shift +26.4 / +211.8 / +308.3 ps | sign-off `slack`, r16 | met |
| Hold | 8 ps uncertainty, both modes | +11.2 ps at SS, +11.0 ps at TT, +1.0 ps at FF (`delay_data[1280]_reg` to `store_data[645]_reg/SI`), the same in scan_shift | sign-off `slack`, r16 | met |
| Tracker loop margin | 120 ps at SS | 125.3 ps into `u_tracker.t2_checks[6]_reg` | `scripts/loop_margin.tcl`, r16 | met |
| Loop cost of the respin | kept within the margin | liberal change 62.4 ps on r14's final A0 (loop slack 62.7 ps left), TIME_WAIT change 0 ps | `runs/a1_trial.rst` | within 120 ps |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east, held at the RTL-freeze outline | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | sign-off `goals`, r16 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan (r16), 56.0% final (r14) | floorplan check, sign-off | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 572,875 um of wire | sign-off `routing`, r16 | met |
| DRC | no marker | no marker beyond a stock block's | sign-off `drc`, r16 | met |
| LVS | every pin on its net | passes | sign-off `lvs`, r16 | met |
| Static IR drop | 2% per rail, 4 mW per SRAM | 1.86% on VDD (13.0 mV), 1.94% on VSS (13.6 mV); two thirds of it in 4.1 um of M2 rail (`runs/ir_breakdown_r13.rst`) | sign-off `ir`, r16 | met, 1.8% aim not reached |
| Slew | Liberty limits (320 ps) | no pin over; worst 318.1 ps at SS (`delay_data[671]_reg/D`) | sign-off `electrical`, r16 | met |
| Port buffers | a buffer at every port | every port buffered | sign-off `electrical`, r16 | met |
| Clocks | 60 ps clock-pin slew at TT, port registers within 41.7 ps of the mean | passes (16 of 16 items); r14 read 58.4 ps and 38.2 ps on the same tree and clock edits | sign-off `clocks`, r16 | met |
| ECO stage | tens of cells, routed in minutes | 42 added, 34 resized, 211 nets; 0 violations after 1 h 23 min of detailed routing | `flow/eco.tcl`, r16 | size met, time not |
| SLVT share | at most 28% of cells | 0.16% | `scripts/slvt_share.tcl`, r16 | met |
| Placed cells | about 50,000 | 45,746 placed, 52,796 final | sign-off, r16 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%; cluster spare flops on ungated leaves (counts of r14, whose placement r16 repeated byte for byte) | `scripts/spare_density.tcl`, `scripts/clock_report.tcl`, r16 | met |
| Power | reported at the workload | 88.3 mW at TT | sign-off `power`, r16 | reported |
| Coverage | 90% of RTL lines and branches | passes | sign-off `coverage`, r16 | met |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off `mutants`, r16 | met |
| A1 metal-only respin | both changes signed off, base layers unchanged | on r16's A0: liberal change 12 spare gates and 1 flop, A1 5 gates more, both routed to 0 violations, XOR through M1 with no difference on all 18 base layers, both equivalent to their patched RTL; neither through `signoff run` | `runs/a1_trial.rst` | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage, the constraints of
both modes, synthesis, the floorplan with the outline held at the RTL-freeze figures,
spare cells, scan stitching and its order by clock leaf with the shift simulation,
placement with every port buffered, the clock tree, global and detailed routing to zero
violations, the ECO stage on the routed database (setup, hold, slew, clock port skew and
clock slew), GDS, LVS, DRC, the static IR drop, the tracker loop margin, the hand-off
views and constraints of A0, and sign-off of A0 from an empty build folder (r16, r16b).

Open, each with its figure in `signoff/pending`:

- The ECO stage's detailed route takes 1 h 23 min (its first passes cover the whole
  die). The held-wiring route of the respin scripts routed the same repair's touched
  nets on r13's database in a trial, but is not used by the stage.
- Slew is met with 1.9 ps to spare (`delay_data[671]_reg/D`, 318.1 ps at SS). The ECO's
  `repair_design` does not see that pin with its 10% margin on the routed database, so
  the margin does not protect every net.
- Electrical on the routed database before the ECO stage: 21 pins over the slew limit
  remain for the ECO to repair. The global route's estimate put the worst net at 182 ps
  where the extraction after detailed routing reads 338 ps, and that gap is not traced.
- The static drop meets 2% but not the 1.8% aim.
- The A1 respin: both respin scripts route to zero violations with A0's wires kept and
  the new pins' vias placed inside the pins, leave every layer through M1 equal to A0's,
  and are equivalent to their patched RTL (`runs/a1_trial.rst`, on r14's and r16's A0). The
  liberal change takes 62.4 ps of the loop's 120 ps reserve. Neither respin has been
  through `signoff run`, `make signoff` does not yet build them, their hand-off views
  have not been written, and no `v1.0` tag exists.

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
input). It takes about four hours on eight threads, most of it in the detailed route
(about 90 min, peak 27 GB) and the ECO stage's (83 min, peak 32 GB), so never run two
detailed routes side by side on 48 GB. r16 took 5 h 18 min from an empty folder, own checks included. The ECO stage (`make eco`) is part of the chain:
it extracts the routed database in a session of its own (`flow/eco_extract.tcl`),
moves stray clock pins, buffers early port registers (`flow/eco_clock.tcl`), repairs
slew with the hold buffers barred and moves the new repeaters halfway to their loads,
repairs setup and hold, and routes the changed nets, and the final views read its
database.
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
