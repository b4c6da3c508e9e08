r11: first routed database, GDS and whole sign-off
==================================================

``make gds BUILD_DIR=... THREADS=8`` in clean worktrees, from synthesis at commit
b03a196 (tracker codes kept as written, packed path arrays), the routing stage at
600b5fc (hold left to the ECO, clocks on M4 to M7), and the final views from the
routed database at a42c109. The sign-off ran on that layout with the constraints of
the commit named in the README.

Placement and clock tree
------------------------

45,682 placed cells, 53.78% utilization, worst setup -3.9 ps at SS with ideal
clocks. After the tree and its repair: setup -5.5 ps at SS with the loop margin, hold
-3.8 ps at SS and -25.4 ps at FF.

Routing
-------

The first routing attempt repaired hold on global-route parasitics. It started at
-171.1 ps on a scan-in pin (``ct_eng_wdata[113]_reg/SI``, 33.4 ns in all) and printed
nothing for 20 minutes, so it was stopped. The same link had +10.5 ps after the tree:
the leaves of the ungated register tree and of the header-delay stage gates had moved
apart because the clock nets were routed on M2 and M3 as well, while the tree was built
for M5 wire. With clocks on M4 to M7 and hold left to a later stage:

==========================================  ===============  ===============
Global route, with the loop margin          clocks M2-M7     clocks M4-M7
==========================================  ===============  ===============
Setup at SS (ps)                            -133.9           -150.5
Setup TNS at SS (ps)                        -18,256          -5,873
Hold at SS (ps)                             -93.5            -40.6
Hold at FF (ps)                             -154.6           -57.8
==========================================  ===============  ===============

Setup repair reached -30.5 ps (TNS -426 ps) with the loop margin. No overflow
(M2 26.3%, M3 26.5%). Detailed routing converged in 1 h 14 min at a peak of 19.2 GB::

    iteration    violations   elapsed
    0            11,890       25 min
    1             1,030       33 min
    2               535       10 min
    3 to 6      5, 1, 1, 0     6 min

On the extracted routed database: setup -33.2 ps at SS with the loop margin (TNS
-237.5 ps), hold -53.2 ps at SS and -61.3 ps at FF (TNS -4.3 ns).

ECO
---

The ECO stage was written to repair on the routed database and route the changed
nets only. It failed three ways before it ran: repair needed global routes for the
changed nets (RSZ-0074), would not mix extracted and estimated parasitics (EST-0104),
and refused a placement estimate on a routed design (EST-0104). With a global route of
the whole design in the session it repaired setup (12 cells resized) and hold (1,176
buffers, -5.2 ps left against its 8 ps margin), buffered the inputs and added 1,269
cells in all. Its detailed route of the 2,543 changed nets then showed 665,386
violations halfway through the first pass, most likely because the whole-design global
route gave every net new guides over its existing wires. It was stopped, and the final
views come from the routed database without the ECO.

Sign-off
--------

``signoff run signoff/autoharp_nat.toml -D build=... -j 8 --record`` on the final
views, with the sources and constraints of commit a42c109 (the scan shift constraints
already bound the crossings and hold the core reset, see below). 24 checks passed;
``slack``, ``electrical``, ``ir`` and ``drc`` failed::

    FAIL  electrical   6 of 13 items passed
          slew/func/SS: 174 pins over; worst _67446_/B 0.4393 ns (at most 0.32)
          port_buffers: 73 ports meet logic with no buffer or pad between
    FAIL  slack        32 of 39 items passed
    FAIL  ir           drop/VDD: 3.1157 % (at most 2), drop/VSS: 2.7779 %
    FAIL  drc          rule/V1.S.3: 109 markers, stock blocks have none
    SIGNOFF FAIL autoharp_nat (not signed off): 24 passed; failed: ir, drc, slack, electrical

Worst slack by mode and corner (ps):

============  ========  ========  ========  ========  ========  ========
Mode          SS setup  TT setup  FF setup  SS hold   TT hold   FF hold
============  ========  ========  ========  ========  ========  ========
func          -33.2     +151.6    +220.9    -53.2     -57.7     -61.3
scan_shift    +5.8      +192.6    +302.0    -53.2     -57.7     -61.3
============  ========  ========  ========  ========  ========  ========

Die 289.926 x 194.670 um (56,440 um2), core 285.606 x 190.350 um (54,365 um2),
50,308 placed cells, 7,381 um2 of cells, 0 router violations, 543,702 um of wire,
power 140.5 mW at TT. LVS, grid, routing, clocks, sdc, constrained, exceptions,
gatesim (24 runs), equiv, rtl (27 of 28,866 points by random cycles), crossings,
structure, coverage and mutants (28 of 30, 19 of 20) pass.

A run of most groups on the same layout before the scan shift constraints were
corrected also failed hold in scan_shift on the paths between the clocks (-303.8 ps at
SS from bus_req_reg to the request synchronizer, 1,284 endpoints at FF) and removal
from rst_core_n (-98.4 ps). Those constraints now bound the crossings as the functional
ones do and hold the core reset inactive while shifting, and the misses are gone.

The V1.S.3 markers lie on the M5 strap columns (x = 72.90, 78.30 um, a 5.4 um pitch),
where the grid's M1-to-M5 via stacks meet signal vias. The IR drop peaks at (214.2,
132.6) um. Both point at the grid with M1 rails only.

Own checks (``scripts/run_own_checks.sh`` on the r11 databases): seven pass, and
``loop_margin`` fails at 113.0 ps into ``store_data[161]_reg`` (margin 120 ps). In
fault mode every check fails on its bad input as it should, once the SLVT fault case
was changed to leave the dont_touch spare cells alone.
