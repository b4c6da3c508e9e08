# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs, in three released builds: A0, the first tape-out;
the liberal build, A0 with the liberal window mode made with spare cells; and A1, the
metal-only respin with the liberal window mode and the TIME_WAIT reopen. A fourth
build, the compact derivative `autoharp_nat_compact`, is the A0 RTL with the liberal
window mode synthesized as logic, in an outline with 15% less die area, for the DPU's
next stepping (section Compact derivative below).

Release 1.1 is commit 4bc22e1, signed off by run r29 (`runs/r29_release.rst`), one
`make signoff` at that commit from an empty build folder. Every figure below comes
from that run. All four builds are signed off:

| Build | Sign-off verdict | Own checks |
|---|---|---|
| A0 | SIGNOFF PASS (28 passed): signed off | 10 of 10 passed |
| liberal | SIGNOFF PASS (29 passed): signed off | 8 of 8 passed |
| A1 | SIGNOFF PASS (29 passed): signed off | 8 of 8 passed |
| compact derivative | SIGNOFF PASS (28 passed): signed off | 10 of 10 passed |

The sign-off figures of A0, the liberal build and A1 in r29 equal those of release 1.0
(run r19 at afff93f) to the last digit, and `runs/signoff.csv` came out byte for byte
unchanged. In r19, `signoff run --release` on the same three builds passed too (A0 29
passed, liberal and A1 30 each, the recorded figures among them), and run r22 at commit
1670a5e gave final DEF and GDS files equal to r19's (`runs/r22_release.rst`).

![Routed layout](doc/images/autoharp_nat_final.png)

The picture shows A0's final block of run r19 (byte for byte r16's, r17's and the drawing of r29's) without its
filler cells: key-table pairs west of the spine, record pairs east of it, the corridor
between the macro rows and the power straps.

## Releases

A release is named by its commit and by the run that signed it off. The repository
carries no tags.

| Release | Commit | Run | Builds and verdicts | What changed |
|---|---|---|---|---|
| 1.0 | afff93f | r19 (`runs/r19_release.rst`) | A0 SIGNOFF PASS (28 passed, own checks 10 of 10), liberal SIGNOFF PASS (29 passed, own checks 8 of 8), A1 SIGNOFF PASS (29 passed, own checks 8 of 8) | first release, A0 and both metal-only respins |
| 1.1 | 4bc22e1 | r29 (`runs/r29_release.rst`) | A0 SIGNOFF PASS (28 passed, own checks 10 of 10), liberal SIGNOFF PASS (29 passed, own checks 8 of 8), A1 SIGNOFF PASS (29 passed, own checks 8 of 8), compact derivative SIGNOFF PASS (28 passed, own checks 10 of 10) | compact derivative added; the sign-off figures of A0, the liberal build and A1 equal 1.0's |

To rebuild a release, check out its commit with `git checkout 4bc22e1` (or
`git worktree add ../autoharp-1.1 4bc22e1` to keep your working tree) and run
`make signoff` from an empty build folder. Release 1.0's build was repeated from a
clean checkout of commit 43f3475 with an empty build folder. In 2 h 31 min it gave
the same verdicts and figures to the last digit. A0 had 29
checks passed, the record check among them, the liberal build and A1 30 each, and
every own check passed (10, 8 and 8).

## Targets and results

Run r29 (`runs/r29_release.rst`) was `make signoff THREADS=12 SIGNOFF_JOBS=2
SIGNOFF_ARGS=--record` at commit 4bc22e1 in a clean clone with an empty build folder.
In one make of 3 h 57 min it built A0 from synthesis through the ECO stage to GDS,
hand-off views and spare map, built both respins by their ECO scripts, built the
compact derivative, and ran the whole sign-off and the own checks on all four builds.
A0's figures below equal those of release 1.0 (r19 at afff93f) to the last digit.
The `record` check, not applicable in a `--record` run, then passed in a plain
`signoff run` of each of the four builds (A0 and the derivative 29 passed, the liberal
build and A1 30). Records of every run are in `runs/`.

Rows marked *estimate* rest on the SRAM's typical-only model: every SRAM arc at SS and
FF in setup and hold is the typical view derated by 10%, and the static IR drop and the
power take about 4 mW for each SRAM (its Liberty power and 0.7 mW added).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup | 833 ps, every corner, both modes | +5.8 ps at SS (`rec_conn[8]_reg` to `u_tracker.t1_older[165]_reg`), +148.6 ps at TT, +204.5 ps at FF; scan_shift +26.4 / +211.8 / +308.3 ps | sign-off `slack`, r29 | met, estimate |
| Hold | 8 ps uncertainty, both modes | +11.2 ps at SS, +11.0 ps at TT, +1.0 ps at FF (`delay_data[1280]_reg` to `store_data[645]_reg/SI`), the same in scan_shift | sign-off `slack`, r29 | met, estimate |
| Tracker loop margin | 120 ps at SS | 125.3 ps into `u_tracker.t2_checks[6]_reg` | `scripts/loop_margin.tcl`, r29 | met |
| Loop cost of the respin | kept within the margin | liberal change 62.9 ps (loop slack 125.3 ps on A0, 62.4 ps on the liberal build and on A1), TIME_WAIT change 0 ps | ECO scripts and `scripts/loop_margin.tcl`, r29 | within 120 ps |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench, `scripts/latency_check.sh` | met on RTL |
| Outline | 1.5:1, long side west to east, held at the RTL-freeze outline | die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2) | sign-off `goals`, r29 | met |
| Starting utilization | 53% of cells and macros over the core | 53.0% at the floorplan, 56.0% final | floorplan check, sign-off, r29 | met |
| Routing | no violation, signals on M2 to M7 | 0 router violations, no open or short, 572,875 um of wire | sign-off `routing`, r29 | met |
| DRC | no marker | no marker beyond a stock block's | sign-off `drc`, r29 | met |
| LVS | every pin on its net | passes | sign-off `lvs`, r29 | met |
| Static IR drop | 2% per rail, about 4 mW per SRAM | 1.86% on VDD (13.0 mV), 1.94% on VSS (13.6 mV); two thirds of it in 4.1 um of M2 rail (`runs/ir_breakdown_r13.rst`) | sign-off `ir`, r29 | met, estimate; 1.8% aim not reached |
| Slew | Liberty limits (320 ps) | no pin over; worst 318.1 ps at SS (`delay_data[671]_reg/D`) | sign-off `electrical`, r29 | met |
| Port buffers | a buffer at every port | every port buffered | sign-off `electrical`, r29 | met |
| Clocks | 60 ps clock-pin slew at TT, port registers within 41.7 ps of the mean | 58.4 ps at `u_ctrl.prescale_q[11]_reg/CLK`; port registers within 38.4 ps at SS (16 of 16 items pass) | sign-off `clocks`, `scripts/clock_report.tcl`, r29 | met |
| ECO stage | tens of cells, routed in minutes | 42 added, 34 resized, 211 nets; 0 violations after 21 min 49 s of detailed routing at 12 threads (CPU 3 h 23 min, peak 32.7 GB), with first passes over the whole die | `flow/eco.tcl`, r29 | size met, time open |
| SLVT share | at most 28% of cells | 0.16% | `scripts/slvt_share.tcl`, r29 | met |
| Placed cells | about 50,000 | 45,746 placed, 52,796 final | sign-off, r29 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 1,131 spares (87 flops), 2.47%; cluster spare flops on ungated leaves | `scripts/spare_density.tcl`, `scripts/clock_report.tcl`, r29 | met |
| Power | reported at the workload | 88.3 mW at TT | sign-off `power`, r29 | reported, estimate |
| Coverage | 90% of RTL lines and branches | passes | sign-off `coverage`, r29 | met |
| Mutants | 85% of 30, 70% of 20 in control | passes | sign-off `mutants`, r29 | met |
| A1 metal-only respin | both changes signed off, base layers unchanged | liberal change 14 spare gates and 1 spare flop, TIME_WAIT change 5 gates more; all 18 base layers through M1 equal A0's (XOR); both respins equivalent to their patched RTL; every check of both sign-offs passes, routing and DRC among them | sign-off and own checks, r29 | met |

## Compact derivative

![Compact derivative, routed](doc/images/autoharp_nat_compact_final.png)

`autoharp_nat_compact` is the A0 RTL with the liberal window mode, synthesized as a new
netlist and laid out in A0's height with a core of 4,483 sites (specification, section
Compact derivative). The picture shows its final block of run r29 without filler
cells (drawn from r28, and byte for byte the drawing of r29's final DEF): the bands on
either side are 17.6 and 20.7 um wide, and the logic that left them fills the corridor,
the channels and the spine. The derivative is signed off: SIGNOFF PASS (28 passed) and
10 of 10 own checks in release run r29 at commit 4bc22e1 (`runs/r29_release.rst`).
Every figure below comes from r29, and each recorded one equals that of run r28 at
10b55b9 (`runs/r28_compact_signoff.rst`).

Rows marked *estimate* rest on the SRAM's typical-only model: every SRAM arc at SS and
FF in setup and hold is the typical view derated by 10%, and the static IR drop and the
power take about 4 mW for each SRAM (its Liberty power and 0.7 mW added).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Die area | at most 47,973 um2, 15% under A0 | 246.402 x 194.670 um, 47,967 um2 (15.0% under A0's 56,440); core 242.082 x 190.350 um | sign-off `goals`, r29 | met |
| Starting utilization | about 62.5%, aspect 1.27:1 | 62.57% at the floorplan, 1.272; 66.1% final | floorplan check, sign-off, r29 | met |
| Core clock, setup | 833 ps, every corner, both modes | func +20.0 / +167.8 / +230.3 ps (SS / TT / FF); scan_shift +20.0 / +243.0 / +356.1 ps | sign-off `slack`, r29 | met, estimate |
| Hold | 8 ps uncertainty, both modes | +16.7 / +12.0 / +5.5 ps (SS / TT / FF) in both modes | sign-off `slack`, r29 | met, estimate |
| Tracker loop margin | 120 ps at SS | 143.9 ps into `u_tracker.t2_checks[7]_reg` | `scripts/loop_margin.tcl`, r29 | met |
| Static IR drop | 2% per rail, about 4 mW per SRAM | 0.77% on VDD (5.42 mV), 0.80% on VSS (5.58 mV); breakdown by layer before and after the channel straps in `runs/r21_compact_grid_and_slew.rst` | sign-off `ir`, r29 | met, estimate |
| Slew | Liberty limits (320 ps) | no pin over; worst 291.5 ps at SS (`_67918_/B`), 28.5 ps to spare | sign-off `electrical`, r29 | met |
| Clock-pin slew | 60 ps at TT | 46.4 ps (64.7 ps in r22) | sign-off `clocks`, r29 | met |
| Port skew | 41.7 ps from the mean | 31.5 ps; own check 29.0 ps at SS, 0 of 544 port registers over | sign-off `clocks`, own checks, r29 | met |
| Routing and DRC | no violation or marker beyond a stock block's | 0 router violations, 566,230 um of wire; no DRC marker beyond a stock block's | sign-off `routing`, `drc`, r29 | met |
| ECO stage | tens of cells, routed in minutes | 10 added, 157 resized (120 in Vt only, kept with their wires), 123 nets; one detailed route of 15 min 45 s at 12 threads, peak 27.5 GB | `flow/eco.tcl`, r29 | size met, time open |
| Placed cells | about 50,000 | 46,115 placed, 53,313 final, 7,718.5 um2 | sign-off, r29 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square, cluster flops on ungated leaves | 1,158 spares (114 flops), 2.51%; no 25 um square without a flop and four gates; tracker and control clusters with their flops on ungated leaves | `scripts/spare_density.tcl`, `scripts/clock_report.tcl`, r29 | met |
| SLVT share | at most 28% of cells | 0.23% (placed database) | `scripts/slvt_share.tcl`, r29 | met |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 99.4% of lines, 99.3% of branches; 93.3% and 100% of the mutants, on the patched RTL | sign-off `coverage`, `mutants`, r29 | met |
| Power | reported at the workload | 88.5 mW at TT | sign-off `power`, r29 | reported, estimate |
| Own checks | all pass | 10 of 10 passed; both fault cases of its floorplan check fail as they must | `scripts/run_own_checks.sh`, r29 | met |

The derivative's flow settings (`COMPACT_SETTINGS`) hang at most one SRAM on a clock
leaf, and its ECO stage holds registers and the drivers of nets with more than 32 loads
in the setup repair, repairs setup by sizing and Vt swaps only with a 25 ps margin, and
keeps Vt-only swaps in place with their wires. Each setting defaults to A0's behaviour.

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the RTL
(frozen, see below), the reference model and the bench, coverage, the constraints of
both modes, synthesis, the floorplan with the outline held at the RTL-freeze figures,
spare cells, scan stitching and its order by clock leaf with the shift simulation,
placement with every port buffered, the clock tree, global and detailed routing to zero
violations, the ECO stage on the routed database (setup, hold, slew, clock port skew and
clock slew), GDS, LVS, DRC, the static IR drop, the tracker loop margin, the hand-off
views and constraints of A0, the respin scripts of both changes, the hand-off views and
spare maps of both respins, the base-layer XOR of both (no difference on any layer
through M1, and its fault case), the equivalence of each respin to its patched RTL
(and its fault case, run on r17's builds), and the release: one `make signoff` from an
empty build folder that signs off all four builds (r29, release 1.1 at commit 4bc22e1;
release 1.0 was r19 at afff93f).

The compact derivative: its build in `make signoff`, after the released builds' routing
stages; its floorplan, outline and floorplan check with fault cases (also in CI); the
channel-edge M5 straps and the drop (0.79%); placement, clock tree, global and detailed
routing to zero violations, the ECO stage, and its whole sign-off: SIGNOFF PASS with
every own check in r29 (clock-pin slew 46.4 ps, setup +20.0 ps, hold +5.5 ps). With the
derivative's settings in the flow, A0, the liberal build and A1 keep release 1.0's
figures to the last digit (r22, r26, r29), and r22's final layouts equal r19's file by
file.

Open:

- The final layouts of r19, r22, r26 and r28 were lost with earlier build machines,
  so r29's layouts were compared with them only through the sign-off figures
  (`runs/signoff.csv` byte for byte unchanged for all four builds), the synthesized
  netlists of the previous commit and the layout pictures. r29's record gives each
  final DEF's SHA-256 for later comparisons.
- The ECO stage's detailed route took 21 min 49 s at 12 threads in r29 (17 min 43 s in
  r19; 1 h 00 min in r17 on the earlier machine) and 15 min 45 s for the derivative
  (123 nets), because its first passes cover the whole die (`signoff/pending`, row
  `eco_routing`). A trial of the respin scripts' held-wiring route in the stage routed
  r19's 211 nets to zero router violations at half the memory, but left 31
  corner-spacing markers and took 19 minutes at 4 threads
  (`runs/eco_held_route_trial.rst`), so the stage keeps its whole route.
- Slew before the ECO stage: the global-route estimate reads up to 1.22 times less than
  the extraction, and the incremental route's detours add more. A 20% margin with
  repeated repairs cleared A0's estimate, but on the derivative it stopped the timing
  repair with GRT-0229 (`signoff/pending`, row `grt_slew_margin`, r21), so both builds
  repair at 10% once and leave the rest to the ECO stage.
- `make signoff THREADS=12 SIGNOFF_JOBS=2` peaked at 45.2 GB of the machine's 47 GB in
  r22, 39.3 GB in r26 and 40.2 GB in r29, while A0's sign-off ran beside the liberal ECO
  script.
- A0's slew is met with 1.9 ps to spare (`delay_data[671]_reg/D`, 318.1 ps at SS), a
  pin that read 270 ps at global route. The ECO's `repair_design` does not see it with
  its 10% margin on the routed database. On A0's routed database 21 pins were over the
  limit before the ECO stage, from the detours and the coupling scatter above
  (`runs/r21_compact_grid_and_slew.rst`).
- A0's static drop meets 2% but not the 1.8% aim. The derivative's channel straps
  (0.79%) are not applied to A0, whose layout is released.
- DRC reads a sample of 116 of its 580 windows in each sign-off run. Four draws on
  each of r19's builds passed and cover about 227 windows, and seven on A1 about 264,
  the sites of both changes among them (`runs/r19_release.rst`). No run has checked
  every window.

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
database, the floorplan check with its fault case, the compact derivative's flow
through placement with its floorplan check and fault cases, the fault case of the
hand-off constraint check and the cases of the respin ECO's rule-check reading
(`make eco-check-cases`, below), and prints a pass and fail count. It took 19 min 1 s
at 8 threads in a clean clone of 4bc22e1 with an empty HOME, beside plain sign-off runs on r29's builds. The flow alone is
`make synth`, `make floorplan`, `make pdn` and `make place`. A stage is redone only when the content of its inputs changes.
`make model` runs the Murphi models (outside CI). `make signoff` builds A0, the
liberal build, A1 and the compact derivative to GDS, spare map and hand-off views, and
runs the whole `signoff` and the own checks on each (`scripts/run_own_checks.sh`, and
with `--fault` each check on its bad input). A failure in one build does not stop the
others, and the last lines give each build's verdict and the machine's peak memory
over the run (`scripts/memory_watch.sh`, samples in `build/signoff_memory.csv`). The
derivative's layout starts only once A0, the liberal build and A1 have left their
routing stages, so that two detailed routes never run side by side. `SIGNOFF_JOBS=2` runs A0's sign-off beside the respin
layouts. Three sign-off runs side by side need more than the 47 GB of
the build machine (r18b). The whole `make signoff THREADS=12 SIGNOFF_JOBS=2` took
3 h 57 min in r29, the derivative's layout and sign-off the last 1 h 44 min of it. A0
reached its final views in 1 h 20 min, most of it in the detailed route (24 min, peak
28.1 GB) and the ECO stage's (22 min, peak 32.7 GB), so never run two detailed routes
side by side on 48 GB. Each `signoff run` took 14 to 28 minutes beside the other work. The ECO stage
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

The compact derivative is built by the same stages with its own settings
(`COMPACT_SETTINGS` in the Makefile: the core width, band split, floorplan targets,
channel straps, SRAMs per clock leaf and the ECO stage's repair settings), which the flow scripts read with `flow_setting` and which default to
A0's values. `make compact-rtl` writes its patched sources to
`build/autoharp_nat_compact/src`, and `make compact-synth`, `compact-place`,
`compact-grt`, `compact-route`, `compact-final` and `compact-gds` run its stages.
`make check-floorplan-compact` checks its floorplan against its own targets (62.5% and
1.27:1), and `make check-floorplan-compact-fault` shows the check failing on a turned
macro, a moved pin and the derivative held to A0's targets. `make handoff-compact`,
`make spare-map-compact` and `make signoff-compact` write its views, spare map and
sign-off. `make ir-estimate IR_DB=...` solves the grid of a database before detailed
routing with each cell at the mean power of its master in a sign-off run, and `make
region-usage REGION_DB=...` gives the cell density and the global-route demand of each
layer in the bands, corridor, channels and spine. `scripts/compare_final.py A B`
compares two build folders' final DEF and every layer of their GDS.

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
