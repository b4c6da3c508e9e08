r12: M2 rails, port buffers and scan order by leaf, to global route
=====================================================================

``make place`` and ``make cts`` at commit f7061cb, then global routing by hand with
the stage scripts of that commit. The outline is now fixed at the RTL-freeze figures
(die 289.926 x 194.670 um, core 285.606 x 190.350 um). The run judged the new grid, the
port buffers, the scan order by clock leaf and the repairs at global route, and its
routed database serves as the first test of the ECO stage.

Grid and global-route capacity
------------------------------

The grid now has follow-pin rails on M1 and M2 joined by V1, and the M2 rails reach
the M5 straps through via stacks, as stock ASAP7 blocks do. The global router counts
the rails as blockage: M2 offers 1,232,305 tracks before derating against 1,196,073 on
M4, where the 0.036 and 0.048 um pitches alone would give M2 1,595,000. The rails take
22.7% of M2, close to the one track in five that a rail midway between two tracks
gives. r11 left half the M2 tracks to pin access, so the M2 adjustment is now 0.65,
which with the rails leaves about a quarter of the tracks to global routes::

    M2   Horizontal   1232305   384955   68.76%
    M2   384955   124385   32.31%   0 / 0 / 0     (first global route)

Ports and slew
--------------

``buffer_ports`` after the stitcher, with case analysis lifted from ``scan_en`` and
``scan_mode``, put 320 input and 313 output buffers in; the new check in placement
counted ``633 ports buffered, 0 bare``. ``repair_design`` with a 20 ps slew margin
then ran at placement (1,050 buffers on 181 nets, most on ``scan_en`` and
``scan_mode``), after the tree (36 buffers on 19 nets) and at global route (80 buffers
on 51 nets).

Scan order by clock leaf
------------------------

After the tree each chain is reordered so that the flops of one leaf follow each other,
with the first and last flop kept. Leaf changes along a chain fell from 495 to 618 to
88 to 129 per core chain, and the chain wire grew from about 2,100 to 3,600 um to
3,800 to 5,800 um. The shift simulation passes on all nine chains of the tree's
database.

To measure what the order saves, the same placed database went through the tree stage
a second time without it (4 threads, a trial script not kept):

==================================  =============  ================
After the tree, SS / FF             By leaf        Stitcher's order
==================================  =============  ================
Setup before repair (ps)            -77.2 / +187.9 -53.2 / +187.9
Hold before repair (ps)             -56.0 / -52.4  -62.8 / -54.8
Endpoints under the 20 ps margin    7,136          8,418
Hold buffers inserted               514            328
Hold after repair (ps)              +24.3 / +12.2  +17.7 / +12.3
Global route, hold (ps)             -4.3 / -29.3   +10.7 / -19.8
==================================  =============  ================

The order saves no hold buffers here. It costs 186 at the tree and leaves the worst
hold path at global route 9.5 ps worse. The longer chain wire loads each flop's QN
net, which is also its functional output, and setup before repair lost 24 ps. The worst
hold paths at global route are not scan links between leaves but links into leaves of
the header-delay stage trees whose last wire took 117 ps at FF on global routes, while
the tree was balanced for estimated M5 wire (for example
``clkbuf_leaf_15_u_header_delay.g_stage[7].stage_clk`` into ``delay_data[1618]_reg``).
The order stays in the flow, because it keeps the scan links inside one leaf, where no
later change of the tree can take hold from them, but its measured saving is negative.

Global route and its repair
---------------------------

With the stage script of f7061cb:

==========================  =====================  ==================
Step                        Setup SS (loop margin)  Hold SS / FF (ps)
==========================  =====================  ==================
Global route                -95.0                  -4.3 / -29.3
After slew repair           -124.9                 -2.0 / -34.9
After setup and hold repair +0.1                   -1.8 (243 endpoints)
==========================  =====================  ==================

The repair worked, but the incremental route that followed stopped the run::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage now ends the incremental route with ``-allow_congestion`` and leaves the few
edges over capacity to the detailed router (see r13 for why a whole route there does
not serve).

Detailed route and ECO test
---------------------------

To give the ECO stage a routed database early, the tree's database was routed globally
without any repair and then in detail with the stage script. Its results are in the
record of r13.
