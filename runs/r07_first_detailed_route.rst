r07: first detailed routing of the whole block
==============================================

``make gds BUILD_DIR=build/autoharp_nat THREADS=8`` in a clean worktree of
commit 19dd9ae: synthesis, floorplan, grid, placement with spares and scan, the
first clock-tree script and routing. The run was stopped in detailed routing,
so it wrote no routed database, GDS or sign-off report. It predates r05 and r06,
so its spare flops were unclocked and its tree is the one of r04.

Global route
------------

Global routing on M2 to M7 with an adjustment of 0.25 finished with no overflow
(M2 20.8%, M3 22.0% of the derated capacity, 595,039 um). From
``reports/6_route.rpt`` (setup includes the 120 ps loop margin that repair sees)::

    global route     SS  setup   -76.5 ps  tns   -6090.0 ps  hold   -82.2 ps
    global route     FF  setup   178.9 ps  tns       0.0 ps  hold   -85.1 ps
    after repair     SS  setup   -58.3 ps  tns    -397.4 ps  hold  -101.8 ps
    after repair     FF  setup   176.6 ps  tns       0.0 ps  hold  -127.4 ps

Hold repair at global route found 907 violating endpoints and left the worst at
-127.4 ps at FF, so hold got worse after the stage's setup repair. The paths
were not read before the run was stopped.

Detailed route
--------------

The first pass ended with 15,637 violations in 34 minutes at a peak of 26.4 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Short                0   1654     50    400     12    152
    eolKeepOut           0   4287      0    596      0    372
    Recheck             21   2768      0   1664      0    395
    Metal Spacing       45    573      0    940      0    138

The first optimization pass had reached 8,388 violations at 60% after another
23 minutes when the run was stopped.

Diagnosis
---------

Most violations are on M2 and around its vias, where global routing reported
only 21% use. Two causes are likely and neither was tested here. The grid keeps
the platform's M2 follow-pin rails beside the M1 rails, which the plan does not
ask for and which take M2 tracks next to every cell row. The placement density
target of 0.60 packs the corridor and the channels while the west band stays
almost empty, so the local M2 demand is far above the average that global
routing sees with a flat 0.25 adjustment.

Next run
--------

Drop the M2 rails, lower the placement density target, raise the M2 and M3
adjustments so that global routing sees the real pin-access demand, read the
hold paths of the routing-stage repair, and judge all of it at global route
before starting detailed routing again on the placement of r05 and the tree of
r06.
