# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs. It has been taken through the whole sign-off three
times (r11, r13 and r14), and it is not signed off: in r14 every check passed except
`electrical`, with 9 pins over the slew limit at SS.

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows the final block of run r14 without its filler cells: key-table
pairs west of the spine, record pairs east of it, the corridor between the macro rows
and the power straps.

## Targets and results

The figures come from run r14: `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit
0d080a8 (pending list of 5bcb24f) in a clean clone, with the build folder of r13, whose
stage stamps through detailed routing were unchanged. make reused r13's routed database
(placement and tree at 3cac406, global routing at b9dc28a, detailed routing at 9223176,
the same content as this commit's flow) and ran the ECO stage, the final views, GDS,
hand-off views and spare map, the whole `signoff run` and the own checks. The flow of
this commit is that of 0d080a8: r15's slew clean-up stage was taken out again. A clean
clone with an empty build folder rebuilt r13's routed database byte for byte (r14
record), so the chain from an empty folder to sign-off has run in two parts, not yet in
one piece. `runs/signoff.csv` holds the figures of r14. Records are in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner, both modes | +6.2 ps at SS (`rec_conn[8]_reg` to `u_tracker.t1_older[165]_reg`), +148.6 ps at TT, +203.9 ps at FF; scan_shift +27.8 / +211.7 / +308.2 ps | sign-off `slack`, r14 | met |
| Hold | 8 ps uncertainty, both modes | +11.3 ps at SS, +10.9 ps at TT, +1.0 ps at FF (`delay_data[1280]_reg` to `store_data[645]_reg/SI`), the same in scan_shift | sign-off `slack`, r14 | met |
| Tracker loop margin | 120 ps at SS | 125.1 ps into `u_tracker.t2_checks[6]_reg` | `scripts/loop_margin.tcl`, r14 | met |
| Loop cost of the respin | kept within the margin | liberal change 62.3 ps on the final A0 (loop slack 62.8 ps left), TIME_WAIT change 0 ps (on r13's database) | `runs/a1_trial.rst` | within 120 ps |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east, held at the RTL-freeze outline | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | sign-off `goals`, r14 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan, 56.0% final | floorplan check, sign-off, r14 | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 573,003 um of wire | sign-off `routing`, r14 | met |
| DRC | no marker | no marker beyond a stock block's | sign-off `drc`, r14 | met |
| LVS | every pin on its net | passes | sign-off `lvs`, r14 | met |
| Static IR drop | 2% per rail, 4 mW per SRAM | 1.86% on VDD (13.0 mV), 1.94% on VSS (13.6 mV), both at (214.5, 127.0) um; two thirds of it in 4.1 um of M2 rail (`runs/ir_breakdown_r13.rst`) | sign-off `ir`, r14 | met, 1.8% aim not reached |
| Slew | Liberty limits (320 ps) | 9 pins over at SS (worst 344 ps), none at TT and FF | sign-off `electrical`, r14 | open |
| Port buffers | a buffer at every port | every port buffered | sign-off `electrical`, r14 | met |
| Clocks | 60 ps clock-pin slew at TT, port registers within 41.7 ps of the mean | 58.4 ps; 38.2 ps at SS (`ingress_data[254]_reg`) | sign-off `clocks`, r14 | met |
| ECO stage | tens of cells, routed in minutes | 36 added, 32 resized, 196 nets; 0 violations after 1 h 16 min of detailed routing | `flow/eco.tcl`, r14 | size met, time not |
| SLVT share | at most 28% of cells | 0.16% placed (73 cells) | `scripts/slvt_share.tcl`, r14 | met |
| Placed cells | about 50,000 | 45,746 placed, 52,790 final | sign-off, r14 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%; cluster spare flops on ungated leaves | `scripts/spare_density.tcl`, `scripts/clock_report.tcl`, r14 | met |
| Power | reported at the workload | 88.3 mW at TT (SRAMs 65.0 mW with 0.7 mW each added, clock 8.4 mW, leakage 2.1 mW) | sign-off `power`, r14 | reported |
| Coverage | 90% of RTL lines and branches | passes | sign-off `coverage`, r14 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20 | sign-off `mutants`, r14 | met |
| A1 metal-only respin | both changes signed off, base layers unchanged | liberal change on the final A0: 12 spare gates and 1 flop, 0 router violations, equivalent to its patched RTL, 5 M1 differences left (new V1 enclosures on spare outputs) with A0's wires kept; A1 (5 more gates) routed clean on r13's database with whole nets (90 M1 differences) and stops at one M2 short with kept wires; neither signed off | `runs/a1_trial.rst` | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage, the constraints of
both modes, synthesis, the floorplan with the outline held at the RTL-freeze figures,
spare cells, scan stitching and its order by clock leaf with the shift simulation,
placement with every port buffered, the clock tree, global and detailed routing to zero
violations, the ECO stage on the routed database (setup, hold, clock port skew and
clock slew), GDS, LVS, DRC, the static IR drop, the tracker loop margin, and the
hand-off views and constraints of A0.

Open, each with its figure in `signoff/pending`:

- Slew: 9 pins over 320 ps at SS (worst 344 ps). The ECO's repair saw no
  violator with its 5% margin on the flow's extraction. A clean-up stage after the ECO
  (r15) made slew worse and was taken out again; the fix belongs in the repair at
  global route, with a margin for the gap between the flow's and sign-off's slew, and
  needs a new detailed route.
- The ECO stage's detailed route takes 1 h 16 min (its first passes cover the whole
  die). The held-wiring route of the respin scripts took 15 min for 139 nets but is
  not yet used by the stage.
- `make signoff` has not run from an empty build folder in one piece (see above).
- The static drop meets 2% but not the 1.8% aim.
- The A1 respin: the ECO scripts keep A0's wires on the touched nets and route only the
  new pins. The liberal build on the final A0 routes clean and is equivalent to its
  patched RTL, but 5 new V1 enclosures on spare outputs still change M1, so it cannot
  pass the frozen base layers. The A1 build with kept wires stops at one M2 short. Neither
  respin is signed off, and no `v1.0` tag exists.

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
(about 80 min, peak 27 GB) and the ECO stage's (76 min, peak 33.6 GB), so never run two
detailed routes side by side on 48 GB. The ECO stage (`make eco`) is part of the chain:
it extracts the routed database in a session of its own (`flow/eco_extract.tcl`),
moves stray clock pins, buffers early port registers (`flow/eco_clock.tcl`), repairs
slew, setup and hold, and routes the changed nets, and the final views read its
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
