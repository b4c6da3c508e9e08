r08: global route of the current placement with M2 and M3 derated
=================================================================

A scratch run of the routing script up to detailed routing, on the clock tree of
r06 (``build/fix``, commit c66a1ee), 8 threads. It changed only the global-route
adjustments, M2 to 0.5 and M3 to 0.4 (the others stay at 0.25), to see whether
global routing then shows the M2 demand that stopped the detailed route of r07.
Detailed routing was not started.

Results
-------

Global routing still ends with no overflow, at 25.9% on M2 and 25.8% on M3 of the
derated capacity (20.8% and 22.0% at 0.25 in r07), and 616,580 um of wire against
595,039 um. Timing on global-route parasitics, with the loop margin that repair
sees::

    global route     SS  setup  -140.5 ps  tns  -24071.1 ps  hold   -33.2 ps
    global route     FF  setup   180.2 ps  tns       0.0 ps  hold   -72.1 ps

Setup repair then brought the worst path from -140.5 to -9.0 ps with 421 resized
cells, most of them swapped to a faster threshold flavour. The last four
endpoints are result-store flops, which repair sees with 120 ps of extra
uncertainty, so those paths keep about 111 ps against the plain constraints::

       0* | ... | -140.454 | ... | u_ctrl.record_q\[11\]\[25\]_reg/D
    final | ... |   -8.978 | ... | store_data\[85\]_reg/D

Hold repair found 1,381 violating endpoints, the worst at the engine's record
write data (``ct_eng_wdata[140]_reg/D``, -72.1 ps at FF), and brought them to
-4.2 ps as repair reports it against its 5 ps hold margin, with 0.5% more area::

        0 | ... | -72.098 | -16222.853 | ct_eng_wdata[140]_reg/D
    final | ... |  -4.169 |     -4.169 | bus_rdata[31]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

So the -127.4 ps of r07 came from that run's older tree and placement, not from
a limit of hold repair. Timing after the incremental global route that follows
the repair was not read.

What it decides
---------------

Derating M2 and M3 does not by itself make global routing show a problem, so the
next detailed route also needs the two changes of r07 that reduce the real M2
demand (no M2 follow-pin rails, a lower placement density target). Hold repairs
on the current tree, so the next full run starts from the placement of r05 and
the tree of r06.
