# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs, in three builds: A0, the first tape-out; the
liberal build, A0 with the liberal window mode made with spare cells; and A1, the
metal-only respin with the liberal window mode and the TIME_WAIT reopen.

Sign-off of run r18b (commit 8439b62, on the build folder of runs r17 and r18; see
below how each verdict was run):

| Build | Sign-off verdict | Own checks |
|---|---|---|
| A0 | SIGNOFF PASS (28 passed): signed off | 10 of 10 passed |
| liberal | SIGNOFF PASS (29 passed): signed off | 8 of 8 passed |
| A1 | SIGNOFF PASS (29 passed): signed off | 8 of 8 passed |

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows A0's final block of run r17 (the same image as r16's) without its
filler cells: key-table pairs west of the spine, record pairs east of it, the corridor
between the macro rows and the power straps.

## Targets and results

A0's figures come from run r17 (`runs/r17_release.rst`): `make signoff THREADS=12
SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record` at commit 9442c06 in a clean clone with an empty
build folder built A0 from synthesis through the ECO stage, GDS, hand-off views and
spare map, and signed it off. They equal r16's (commit 708492e, 8 threads). Run r18
(`runs/r18_respin_spacing.rst`) rebuilt both respins at commit ba03a4d in the same
clone and folder with the ECO route's rule check repaired, every A0 stage's content
stamp unchanged. Run r18b then ran `make signoff THREADS=12 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record` at 8439b62 there. It rebuilt nothing and gave A0's verdict and
the own checks of all three builds. Its three sign-off runs side by side ran out of
memory and the kernel stopped both respin runs, so these ran again by hand with the
make's command line at `-j 7`, two side by side, and gave the respins' verdicts. A0's
sign-off in r18b read the same figures as in r17. Records are in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner, both modes | +5.8 ps at SS (`rec_conn[8]_reg` to `u_tracker.t1_older[165]_reg`), +148.6 ps at TT, +204.5 ps at FF; scan_shift +26.4 / +211.8 / +308.3 ps | sign-off `slack`, r17 | met |
| Hold | 8 ps uncertainty, both modes | +11.2 ps at SS, +11.0 ps at TT, +1.0 ps at FF (`delay_data[1280]_reg` to `store_data[645]_reg/SI`), the same in scan_shift | sign-off `slack`, r17 | met |
| Tracker loop margin | 120 ps at SS | 125.3 ps into `u_tracker.t2_checks[6]_reg` | `scripts/loop_margin.tcl`, r17 | met |
| Loop cost of the respin | kept within the margin | liberal change 62.9 ps (loop slack 125.3 ps on A0, 62.4 ps on the liberal build and on A1), TIME_WAIT change 0 ps | ECO scripts and `scripts/loop_margin.tcl`, r17 | within 120 ps |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east, held at the RTL-freeze outline | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | sign-off `goals`, r17 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan (r16, r17), 56.0% final (r14) | floorplan check, sign-off | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 572,875 um of wire | sign-off `routing`, r17 | met |
| DRC | no marker | no marker beyond a stock block's | sign-off `drc`, r17 | met |
| LVS | every pin on its net | passes | sign-off `lvs`, r17 | met |
| Static IR drop | 2% per rail, 4 mW per SRAM | 1.86% on VDD (13.0 mV), 1.94% on VSS (13.6 mV); two thirds of it in 4.1 um of M2 rail (`runs/ir_breakdown_r13.rst`) | sign-off `ir`, r17 | met, 1.8% aim not reached |
| Slew | Liberty limits (320 ps) | no pin over; worst 318.1 ps at SS (`delay_data[671]_reg/D`) | sign-off `electrical`, r17 | met |
| Port buffers | a buffer at every port | every port buffered | sign-off `electrical`, r17 | met |
| Clocks | 60 ps clock-pin slew at TT, port registers within 41.7 ps of the mean | passes (16 of 16 items); r14 read 58.4 ps and 38.2 ps on the same tree and clock edits | sign-off `clocks`, r17 | met |
| ECO stage | tens of cells, routed in minutes | 42 added, 34 resized, 211 nets; 0 violations after 1 h 00 min of detailed routing at 12 threads (r16: 1 h 23 min at 8) | `flow/eco.tcl`, r17 | size met, time not |
| SLVT share | at most 28% of cells | 0.16% | `scripts/slvt_share.tcl`, r17 | met |
| Placed cells | about 50,000 | 45,746 placed, 52,796 final | sign-off, r17 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%; cluster spare flops on ungated leaves (counts of r14, whose placement r16 repeated byte for byte) | `scripts/spare_density.tcl`, `scripts/clock_report.tcl`, r16 | met |
| Power | reported at the workload | 88.3 mW at TT | sign-off `power`, r17 | reported |
| Coverage | 90% of RTL lines and branches | passes | sign-off `coverage`, r17 | met |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off `mutants`, r17 | met |
| A1 metal-only respin | both changes signed off, base layers unchanged | liberal change 14 spare gates and 1 spare flop, TIME_WAIT change 5 gates more; all 18 base layers through M1 equal A0's (XOR); both respins equivalent to their patched RTL; every check of both sign-offs passes, routing and DRC among them, once the ECO route's rule check was repaired (r18) | sign-off and own checks, r18b | met |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage, the constraints of
both modes, synthesis, the floorplan with the outline held at the RTL-freeze figures,
spare cells, scan stitching and its order by clock leaf with the shift simulation,
placement with every port buffered, the clock tree, global and detailed routing to zero
violations, the ECO stage on the routed database (setup, hold, slew, clock port skew and
clock slew), GDS, LVS, DRC, the static IR drop, the tracker loop margin, the hand-off
views and constraints of A0, and sign-off of A0 from an empty build folder (r16, r16b,
and r17 at 12 threads). The respin
scripts of both changes, `make signoff` for all three builds, the hand-off views and
spare maps of both respins, the base-layer XOR of both (no difference on any layer
through M1, and its fault case), the equivalence of each respin to its patched RTL
(and its fault case, run on r17's builds), and the whole sign-off of both respins (r18b).

Open:

- The ECO stage's detailed route takes 1 h 00 min at 12 threads in r17 (1 h 23 min at
  8 in r16), because its first passes cover the whole die (`signoff/pending`, row
  `eco_routing`). The held-wiring route of the respin scripts routed the same repair's touched
  nets on r13's database in a trial, but is not used by the stage.
- Slew is met with 1.9 ps to spare (`delay_data[671]_reg/D`, 318.1 ps at SS). The ECO's
  `repair_design` does not see that pin with its 10% margin on the routed database, so
  the margin does not protect every net.
- Electrical on the routed database before the ECO stage: 21 pins over the slew limit
  remain for the ECO to repair. The global route's estimate put the worst net at 182 ps
  where the extraction after detailed routing reads 338 ps, and that gap is not traced.
- The static drop meets 2% but not the 1.8% aim.
- No `make signoff` has run in one piece from an empty build folder since the ECO
  route's rule check was repaired. r18b's verdicts rest on A0's stages from r17's run
  from an empty folder (commit 9442c06, every A0 stamp unchanged since) and on the
  respins that r18 rebuilt in the same folder. r18b's make gave A0's verdict and the
  own checks of all three builds; its three sign-off runs side by side ran out of
  memory, and the kernel stopped both respin runs, which then ran again by hand with
  the make's command line at `-j 7` each, two side by side. `v1.0` is not tagged for
  that reason. A run from an empty folder takes about 5.5 hours at 12 threads.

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
database, the floorplan check with its fault case, the fault case of the
hand-off constraint check and the cases of the respin ECO's rule-check reading
(`make eco-check-cases`, below), and prints a pass and fail count. The flow alone is
`make synth`, `make floorplan`, `make pdn` and `make place`. A stage is redone only when the content of its inputs changes.
`make model` runs the Murphi models (outside CI). `make signoff` builds A0, the
liberal build and A1 to GDS, spare map and hand-off views, and runs the whole `signoff`
and the own checks on each (`scripts/run_own_checks.sh`, and with `--fault` each check
on its bad input). A failure in one build does not stop the others, and the last lines
give each build's verdict. `SIGNOFF_JOBS=2` runs A0's sign-off beside the respin
layouts. Three sign-off runs side by side need more than the 47 GB of
the build machine (r18b). A0's chain took 3 h 14 min to its final views at 12 threads in r17, most of it
in the detailed route (1 h 10 min, peak 28.3 GB) and the ECO stage's (1 h 00 min, peak
33.2 GB), so never run two detailed routes side by side on 48 GB. The liberal ECO
script took 67 minutes in r18 (three route rounds) and the TIME_WAIT script 29 (two),
and each `signoff run` takes about 45 minutes. The ECO stage
(`make eco`) is part of the chain:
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
final layout and on the hand-off netlist and SPEF alone. `make handoff-a0`,
`make handoff-liberal` and `make handoff-a1` write one build's views into the `handoff`
folder of its build folder, and `make handoff` all three.

The A1 changes to the RTL, model, bench and interface are patches in `eco/`, and the
frozen sources stay as they are. `make liberal-rtl` applies the liberal-mode patch
and `make a1-rtl` both patches to a copy under `$(BUILD_DIR)/eco`.
`make liberal-bench` and `make a1-bench` run the bench on that copy (`TESTS=`
picks runs), `make liberal-xprop` and `make a1-xprop` run the four-state reset
check on it, and `make liberal-bench-fault` and `make a1-bench-fault` show the new
runs failing on the A0 RTL. `scripts/run_bench.sh` runs the bench on any tree.
`make liberal-layout` runs the liberal ECO script (`eco/liberal_mode.tcl`) on A0's final
database and `make a1-layout` the TIME_WAIT script (`eco/time_wait_reopen.tcl`) on the
liberal build's, each followed by its final views and GDS in `build/autoharp_nat_liberal`
and `build/autoharp_nat_a1`. Each script routes its touched nets with every other net
held as fixed wiring (`eco/eco_route.tcl`), then runs the router's rule check in a
session of its own (`eco/eco_check.tcl`) and counts the markers on routed nets that
the same window of its input database does not have. A lone line under the minimum
area gets a patch, and any other marker a routing keep-out for the next round, up to
`ECO_SPACING_ROUNDS` (4) rounds. Markers that remain are written to
`reports/eco_spacing_remaining.rpt` as not repaired, for sign-off to judge.
`make eco-check-cases` runs the ECO's reading of the check on prepared reports in
`tests/cases/eco_check/`: it must return the markers of a good report and stop on a
line it does not understand, a missing report or a failed check session, and
`eco/eco_check.tcl` must refuse a bad window and a missing database. `make xor-base RESPIN=liberal` (or `a1`) XORs every layer
through M1 of the respin's GDS against A0's with KLayout, and `make xor-base-fault`
shows it failing on a copy with one cell moved. `make liberal-equiv` and `make a1-equiv`
prove each respin's final netlist equivalent to its patched RTL, and their `-fault`
targets show the proof failing against A0's netlist. `make spare-map-respin RESPIN=...`
writes a respin's spare map with the spares it used, and `make m1-nets` lists the nets
whose M1 items differ from A0's, which are the except lists of the respins' frozen tables
(`make m1-nets-fault` shows the lister refusing a bad input).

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
