# Autoharp-NAT

Autoharp-NAT is the connection-tracked NAT rewrite engine of a 400G DPU. It takes
a 512-bit header vector from the parser in two beats, finds the packet's
connection in a four-way cuckoo key table, reads the connection record, checks the
TCP window and state, rewrites addresses, ports, sequence and acknowledgement
numbers with incremental checksum updates, and hands the header to the deparser
with a verdict, 13 cycles after it arrived. It is one flat block on ASAP7 at
1.2 GHz with sixteen 256x128 SRAMs, and it is not signed off yet.

![Placed layout](doc/images/autoharp_nat_place.png)

The picture shows run r02: key-table pairs west of the spine, record pairs east
of it, the corridor between the macro rows and the power straps.

## Targets and results

Figures come from commit fc8d4f3 unless a row says otherwise. Run names refer to
`runs/`, and the bench figures to `signoff run --only bench`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock | 833 ps at SS | WNS -0.3 ps, ideal clocks | r02 placement | open until routed |
| Fabric clock | 2.0 ns at SS | +673.9 ps, ideal clocks | r02 placement | open until routed |
| Clock crossings | bounded at 833 ps | +4.3 ps on the register read across the handshake | r02 placement | open until routed |
| Scan shift | 10 ns, both clocks | +1,873 ps on the synthesized netlist | r01 | open until routed |
| Hold | 8 ps uncertainty, SS and FF | not run | | open |
| Throughput | at least 600 Mpps | 600.2 Mpps | bench `workload` | met on RTL |
| Latency | constant, at most 16 cycles | 13 cycles for every packet | bench `workload` | met on RTL |
| Outline | 1.5:1, long side west to east | 284.7 x 189.8 um core, 1.500 | r02 | met |
| Starting utilization | 53% of cells and macros over the core | 53.01% at the floorplan, 53.46% placed | r02 | met |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals limited to M2 to M7, supply pins on M9 | floorplan check | met at placement |
| SLVT share | at most 28% of cells | 0.3% | `scripts/slvt_share.tcl` on r02 | met at placement |
| Placed cells | about 50,000 | 42,794 before the clock tree, hold repair and spares | r02 | estimate in r01 |
| Tracker loop margin | 120 ps at SS | -0.3 ps | r02 | open |
| Static IR drop | 2% per rail, 4 mW per SRAM | not run | | open |
| Spare cells | 2% of instances, per 25 um square | not placed yet | | open |
| Coverage | 90% of RTL lines and branches | 99.4% of lines, 99.3% of branches | `signoff --only coverage` at 1ddfa02 | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) and 19 of 20 (95%) | `signoff --only mutants` at e1788dd | met |
| A1 metal-only respin | both changes signed off | not started | | open |

## What is closed and what is open

Closed: the interface specification, the protocol models (`make model`), the
RTL of every unit at full size, the reference model and the twelve bench runs,
the mutant bars, the constraints of both modes, synthesis, the floorplan, the
power grid, spare cells, scan stitching with its shift simulation, placement,
and the floorplan, SLVT and four-state reset checks.

Open: the tracker loop margin, the clock tree, routing, GDS, the hand-off views,
the full sign-off run and the A1 respin.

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
`make model` runs the Murphi models (outside CI). `NUM_WAYS` (3 or 4, default 4)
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
