r13: denser M7 straps, repairs kept at global route, ECO in the chain
======================================================================

``make`` in a clean worktree with ``BUILD_DIR`` under /var/cache and 8 threads:
placement and the tree at commit 3cac406 (r12's flow with the M7 straps at half the
pitch), global routing at b9dc28a and the later stages at 9223176. Synthesis and the
floorplan are the content-identical results of r12.

M7 straps
---------

r11's drop peaked over the north record pair, where the macros draw their current down
through the M7 straps (21.6 um pitch), M6 and M5 to their M4 pins, and the M2 rails of
r12 carry none of it. M7 carries about 1% of the signal demand at placement, so its
straps now stand 10.8 um apart over the whole core. The global router's M7 capacity fell
from 979,493 to 926,297 tracks, and M7 use at the first global route was 3.0%.

Global route
------------

The run first used the stage with a whole route after the repair, meant to clear the
incremental routes' overflow of r12. It undid the repair, because the clock nets were
routed afresh::

    after slew repair SS  setup  -117.4 ps  hold   -0.5 ps
    (repair: setup +0.04 ps with the loop margin, hold +10.07 ps)
    after repair      SS  setup  -114.0 ps  tns   -1817.8 ps  hold    7.5 ps
    after repair      FF  setup   195.2 ps  hold  -25.8 ps

The stage was rerun from the same tree with the incremental routes kept (b9dc28a). The
global route is deterministic at a fixed thread count: both passes read the same -169.6
ps before repair.

=================================  =====================  ==================
Step                               Setup SS (loop margin)  Hold SS / FF (ps)
=================================  =====================  ==================
Global route                       -169.6                 -10.5 / -42.3
After slew repair (98 buffers)     -117.4                 -0.5 / -31.6
After setup and hold repair        -0.0 (TNS -0.1)        +18.0 / +10.1
=================================  =====================  ==================

The setup repair resized 358 cells, removed 31 buffers and inserted 10, and the hold
repair inserted 98 buffers for 198 endpoints. The incremental routes ended with no
overflow.

Detailed route
--------------

The detailed route of the repaired global routes converged to zero violations in
1 h 17 min at a peak of 27.0 GB (r11: 19.2 GB)::

    iteration    violations
    0            11,768
    1               985
    2 to 6       ..., 13, 0

A second detailed route beside it (r12's unrepaired database, 6 threads) had reached
26.8 GB in its first iteration while this one stood at 21 GB, so with 1 GB of the 47 GB
left it was stopped before either was killed. Two detailed routes of this block do not
fit the machine side by side.

Extracted timing of the routed database (``flow/finish.tcl`` on it, plain constraints)::

    final SS  setup   -35.9 ps  tns    -221.8 ps  hold     3.1 ps
    final FF  setup   218.7 ps  tns       0.0 ps  hold    -7.8 ps  hold tns  -17.0 ps

52,754 placed cells, 7,672.9 um2 of cells, 55.45% utilization with the macros.

ECO stage
---------

On the extracted wires the stage found 13 slew violations (7 buffers), 12 setup
endpoints (12 cells resized, worst ``match_conn[2]_reg/D``, -35.9 ps, to +0.2 ps with
the loop margin) and 13 hold endpoints (13 buffers, to +5.2 ps)::

    ECO: 20 cells added, 11 resized, 0 moved, 6182 nets routed again (6099 beside them)

The 3 um ring of neighbour nets, which a trial on a small routed block needed to avoid
open nets (DRT-0206), made the change 6,182 nets, and the detailed router spent more
than 30 minutes preparing the whole design before it routed them. It was then killed by
the kernel when a sign-off run and a respin trial ran beside it (``make: ***
[Makefile:109: .../6_eco.odb] Killed``). The stage did not finish in this run, so no
database after the ECO exists, and the sign-off below reads the routed database.

Sign-off
--------

``flow/finish.tcl`` and the GDS were written from the routed database in a separate
folder (the ECO's database did not exist), and ``signoff run signoff/autoharp_nat.toml
-D build=... -j 6`` ran on those views with the sources of commit 7e39825 and the pending
list of r11, without ``--record``::

    OPEN  electrical   9 of 13 items passed
          slew/func/SS: 21 pins over; worst _59033_/A1 0.3832 ns (at most 0.32)
          slew/func/TT: 5 pins over; worst _59033_/A1 0.3329 ns
    OPEN  slack        34 of 39 items passed
          setup/func/SS: -0.035904 ns, kt_eng_rdata[268]_reg/QN to match_conn[2]_reg/D; 11 endpoints
          hold/func/TT: -0.00173 ns, delay_data[2055]_reg/QN to delay_data[1861]_reg/SI; 1 endpoint
          hold/func/FF: -0.006061 ns, delay_data[244]_reg/QN to kt_eng_index[15]_reg/SI; 2 endpoints
    FAIL  ir           (the drop passes: nothing failed under the pending row of r11)
    FAIL  clocks       13 of 16 items passed
          port_skew/func/SS/clk_core: 0.045774 ns (at most 0.04165); 29 of 541 port registers over
          slew/func/TT: 66.115 ps (at most 60), rec_data[378]_reg/CLK
    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, lvs, placement,
          grid, parasitics, corners, power, macros, rtl, gatesim, constrained, exceptions,
          sdc, routing

The static drop is 1.86% on VDD (13.0 mV) and 1.94% on VSS (13.6 mV), both at
(214.5, 127.0) um, in the channel of the north pair of record column 1, where the first
level buffers of the header-delay stage trees sit. In r11 (rails on M1 only, M7 at 21.6
um, 7.36 mW charged to each SRAM) it was 3.12% and 2.78% at (214.2, 132.6) um. The
limit is met, but the 1.8% aim is not. The drop was not broken down by layer: the
sign-off's voltage map holds only the cells' pins (M1 and the macros' M4), not the
nodes of each strap layer, and no own extraction of them was made, so the share of the
rails, via stacks, straps and macro feed is not known. r12's database, which had the
old M7 pitch, was not routed, so there is no measurement of the denser M7 straps alone.

Hold misses fell from 435 endpoints at FF (-61.3 ps, r11) to 2 (-6.1 ps), and setup
stands where it was (-35.9 ps against -33.2 ps), now on the key-table read data into the
way match instead of the tracker. Every port now has a buffer, and slew misses fell
from 174 pins (worst 439 ps) to 21 (worst 383 ps). r11's worst slew pins were on
``_67446_`` and ``net5031``; r11's netlist no longer exists, so which step now repairs them
was not traced.

Own checks (``scripts/run_own_checks.sh`` on these views): xprop_reset, slvt_share
(0.16% SLVT), clock_report (spare flops of both clusters on ungated leaves),
check_floorplan (on a second call, once the floorplan database was linked into the
folder), spare_density (1,131 spares, 2.47%), scan_shift_sim (all nine chains,
ordered by leaf) and latency_check pass. loop_margin fails at 113.2 ps into
``u_tracker.t2_checks[1]_reg`` (margin 120 ps). The hand-off checks failed on their first
call because the views had not been written.

The later sign-off groups then finished::

    PASS  mutants      28 of 30 and 19 of 20
    FAIL  drc          (no marker: nothing failed under the pending row of r11)
    FAIL  record       cell_area_um2 7672.9, recorded as 7380.9; hold_slack_ns -0.006061
    SIGNOFF FAIL autoharp_nat (not signed off): 23 passed; failed: ir, drc, clocks, record;
    open: slack, electrical

The V1.S.3 markers of r11 are gone with the M2 rails. Power is 88.3 mW at TT (SRAMs
65.0 mW, clock 8.4 mW, leakage 2.1 mW), wire 573,694 um.

Hand-off views were then written by hand into the same folder (``flow/handoff_sdc.tcl``
for both modes, ``flow/handoff.tcl`` for SS, TT and FF, the GDS copied), since the make
targets would have rebuilt the missing ECO stage. ``scripts/handoff_sdc.sh`` passes, and
``scripts/handoff_timing.sh`` passes with ``PLATFORM_DIR`` set (the hand-off constraints
time as the source ones in both modes at every corner); without ``PLATFORM_DIR`` in the
environment it stops, which ``scripts/run_own_checks.sh`` does not set.
