# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs, and it is not signed off yet.

![Placed layout](doc/images/autoharp_nat_place.png)

The picture shows the placement of run r05: key-table pairs west of the spine,
record pairs east of it, the corridor between the macro rows and the power straps.

## Targets and results

Each figure names the run it comes from (records in `runs/`). Placement and
clock-tree figures come from r05 and r06 (commits 1eac39b and c66a1ee), before
routing, and are estimates with placement parasitics. The bench figures come from
`signoff run --only bench,coverage,mutants` at commit 983314b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 833 ps at SS | +1.4 ps after the clock tree and its repair, as repair sees it with the loop margin | r06 | open until routed |
| Fabric clock | 2.0 ns at SS | no negative slack after the clock tree | r06 | open until routed |
| Scan shift | 10 ns, both clocks | +1,873 ps on the synthesized netlist | r01 | open until routed |
| Hold | 8 ps uncertainty, SS and FF | +6.2 ps at SS, +0.6 ps at FF after the clock tree | r06 | open until routed |
| Tracker loop margin | 120 ps at SS | +123.4 ps placed, ideal clocks | r05 | open until routed |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench `workload` | met on RTL |
| Outline | 1.5:1, long side west to east | 285.6 x 190.4 um core, 1.500 | r05 | met |
| Starting utilization | 53% of cells and macros over the core | 53.02% at the floorplan, 53.70% placed | r05 | met |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals limited to M2 to M7, supply pins on M9 | floorplan check, r05 | met at placement |
| SLVT share | at most 28% of cells | 0.3% | `scripts/slvt_share.tcl` on r02 | met at placement |
| Placed cells | about 50,000 | 45,385 placed, 49,495 after the clock tree | r05, r06 | on target |
| Spare cells | 2% of instances, a flop and four gates per 25 um square | 2.49%, every placeable square | `scripts/spare_density.tcl` on r05 | met at placement |
| Port registers | within 41.7 ps of the mean clock arrival | 48.2 ps at one spare flop at a chain head, others within | `scripts/clock_report.tcl` on r06 | open |
| Static IR drop | 2% per rail, 4 mW per SRAM | not run | | open |
| Coverage | 90% of RTL lines and branches | 99.4% of lines, 99.3% of branches | `signoff --only coverage` | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) and 19 of 20 (95%) | `signoff --only mutants` | met |
| A1 metal-only respin | both changes signed off | not started | | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the
RTL of every unit at full size, the reference model and the twelve bench runs,
the mutant bars, the constraints of both modes, synthesis, the floorplan, the
power grid, spare cells, scan stitching with its shift simulation, placement,
and the floorplan, SLVT and four-state reset checks.

Open: routing closure, GDS, the hand-off views, the whole sign-off run, the RTL
freeze and the A1 respin. The first detailed routing (r07) was stopped with 8,388
violations, most of them on M2. On the current placement and tree, repair at
global route reaches -9.0 ps of setup against the loop margin and -4.2 ps of hold
at FF (r08), but no routed database exists yet and the sign-off groups that need
one (timing with extracted parasitics, layout, DRC and LVS) have not run. The
tracker loop keeps 123.4 ps when placed, and one spare flop at a scan chain head
lies 6.5 ps beyond the port-register skew limit after the clock tree. Each open
item stands in `signoff/pending` with its figure. The block is not signed off.

Four mutants survive within the bars. Inverting the test enable of the egress
data clock gate only makes the gate transparent, which no port shows while the
outputs hold their last beat anyway. Two mutants of the engine's post-write
counter shorten DELETE's drain from 24 to 17 cycles, which no packet outcome
shows at the block's speeds. The revisit check of the cuckoo search at its last
step can never match, so that mutant is taken as equivalent by reasoning, not by
proof. Each open sign-off item is listed in `signoff/pending` with its figure.

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off), `yosys`
with `read_slang`, `openroad`, `verilator`, `iverilog`, KLayout's Python module
(`$PYTHON_EXE`), and `rumur` for the protocol models. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`).

The test command, which CI runs, is:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the flow through placement, `signoff run --early` on the placed
database and the floorplan check with its fault case, and prints a pass and
fail count. The flow alone is `make synth`, `make floorplan`, `make pdn` and
`make place`. A stage is redone only when the content of its inputs changes.
`make model` runs the Murphi models (outside CI). `make signoff` builds every
stage to GDS and the hand-off views and then runs the whole `signoff` and the own
checks (`scripts/run_own_checks.sh`). It takes hours and has not completed yet.
The block is one flat level, so no flat-timing script across a hierarchy is
needed. `NUM_WAYS` (3 or 4, default 4)
sets the way count.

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
| `scripts/` | own checks and small tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
| `tests/` | test inputs of the own checks |
