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

See the README for the verdict and the figures of the whole run. A run with most
groups on the same layout before the scan shift constraints were corrected is the
source of the pre-ECO figures above.
