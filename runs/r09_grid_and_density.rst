r09: grid without M2 rails and a lower placement density
=========================================================

``make gds BUILD_DIR=... THREADS=8`` in a clean worktree of commit 9607e40 (then
661c2f7 for the clock tree), continuing from the synthesis and floorplan of r05. It
was stopped after global routing, because sign-off's netlist checks then asked for
a new synthesis (bus ports, reset synchronizer, see r10), so it routed no database.

Changes
-------

Three changes answer the M2 violations of r07:

* the grid keeps the M1 rails only, as the floorplan plan asks, and the M2
  follow-pin rails are gone, so every row gains an M2 track where pin access is
  densest (the rails now reach the M5 straps through stacked vias);
* the global placement density target drops from 0.60 to 0.50, which spreads the
  corridor and the channels (the placeable area outside the macros is 21% full);
* global routing derates M2 to 0.5 and M3 to 0.4 (the others stay at 0.25).

Spare flops were also kept off the scan chain ends, whose first and last flops
are timed against the scan ports.

Results
-------

=====================================  ================  ================
Figure                                 r07 (19dd9ae)     r09
=====================================  ================  ================
Placed cells                           45,385 (r05)      45,746
Worst setup at placement, SS (ps)      +7.3 (r05)        -7.1
Global route overflow                  0                 0
M2 / M3 use of derated capacity        20.8% / 22.0%     26.5% / 27.2%
Wire length at global route (um)       595,039           626,132
Setup at global route, SS (ps) *       -76.5             -48.8
Setup after repair, SS (ps) *          -58.3             +0.08
=====================================  ================  ================

Figures marked * include the 120 ps loop margin that repair sees. The grid change
cannot be judged at global route, which ignores pin access, so the decision rests
on the detailed route of r10.
