r20: first layout of the compact derivative
============================================

Run r20 laid out the compact derivative for the first time, at commit 1170bf6 with
``make compact-place`` and ``make compact-grt`` (8 threads), in A0's flow with the
derivative's outline settings and no other change. It was judged at placement and global
route, and its detailed route was stopped by the kernel.

Outline and placement
---------------------

The floorplan printed the derivation::

    core          242.082 x 190.350 um = 46080.3 um2, aspect 1.272
    utilization   62.57% after snapping to sites and rows
    die           246.402 x 194.670 um, margin 2.16 um
    west band 17.60, pairs 2 x 47.44, spine 14.00, pairs 2 x 47.44, east band 20.72 um

The grid holds 11 M9 straps of each net, as planned. The placement picture shows the
logic that left the bands in the corridor and in the channels next to the pairs that it
reads, the spine filled to its edges, and the west band only lightly used.

==========================  ====================  ====================
Figure                      r20 (derivative)      r19 (A0)
==========================  ====================  ====================
placed cells                46,115                45,746
cell area                   6,828.1 um2           6,804.8 um2
utilization (placed)        63.58%                53.85%
placeable density           28.92%                21.34%
setup before repair         -97.5 ps              -85.9 ps
setup after placement       -1.7 ps (TNS -8.0)    0.0 ps
placement route estimate    19.0% used, no        15.2% used, no
                            overflow              overflow
==========================  ====================  ====================

Global route
------------

==========================  ====================  ====================
Figure                      r20                   r19
==========================  ====================  ====================
setup SS at global route    -71.6 ps              -169.6 ps
after slew repair           -139.8 ps             -117.4 ps
after repair, SS setup      +0.1 ps               -0.0 ps
after repair, hold SS / FF  +32.9 / +10.0 ps      +18.0 / +10.1 ps
usage, M2 / M3 / total      40.3 / 38.5 / 24.1%   see r13
overflow                    0                     0
pins over 320 ps            7 (worst 342.8 ps)    16 (worst 396.5 ps)
==========================  ====================  ====================

Nothing in the narrower bands was worse than A0 at these two stages, so the outline
itself needed no change.

The drop estimate (``make ir-estimate``, each cell at the mean power of its master in
r19's sign-off) read 5.22 mV on VDD and 5.90 mV on VSS on this database. On r19's own
global-route database it reads 6.81 and 7.24 mV, where sign-off read 13.0 and 13.6 mV on
the final database: the mean power of a master flattens the clock tree's upper buffers,
which carry up to three times the mean of their master at A0's worst node. The estimate
therefore compares grids and placements and does not predict sign-off's figure.

Detailed route
--------------

The first pass ended at 11,423 violations (A0: 11,768) after 10 min 21 s. In the second
pass, at 23.6 GB, the kernel stopped the router for lack of memory, because other
sessions on the machine (trial runs of the ECO stage and of the global-route stage on
A0's databases) took the rest of the 47 GB. No result after the first pass exists.
Every later detailed route ran with nothing else of that size beside it.
