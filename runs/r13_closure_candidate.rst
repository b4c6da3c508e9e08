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
