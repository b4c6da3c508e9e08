r21: channel straps, slew repair at global route, and the derivative's first clean route
=========================================================================================

Run r21 took the derivative from a new grid to a clean detailed route, in a clean clone
of commit fbca5bb (the grid change below) with its own build folder. The placement and
the clock tree came from ``make compact-cts`` (4 threads), the global route from
``make compact-grt`` (8 threads), and the stages after it were run one at a time with the
build's settings, so that the slew trials below could share the placement.

Channel straps
--------------

In A0 the core M5 straps stand 5.4 um apart wherever the macros leave them, and two
thirds of the worst drop lay in the M2 rail between a macro's halo and the first strap.
On the derivative's grid the same gaps run up to 5.4 um (VSS, between the west band and
the westernmost key-table macros), measured from each halo edge to the nearest strap of
the net beside it. ``PDN_CHANNEL_STRAPS`` adds a VDD and VSS pair 0.25 um inside
the halo edge on each macro side that faces a channel, the spine or a band, over the
macro's height, with pdngen's own via stacks to every rail of the net and vias to the M6
straps. 20 of the 24 sides got a pair; the other four already had a strap of each net within
1 um of the halo, or no room for a pair.
``check_power_grid`` passes on both nets, and placement came out the same as r20's
(46,115 cells, the same worst slack), since the placer does not see the M5 straps.

The drop estimate on the global-route database, with the mean power of each master from
r19's sign-off:

==========================  ================  ================
Grid                        VDD (mV)          VSS (mV)
==========================  ================  ================
A0's pitches (r20)          5.22              5.90
with channel straps (r21)   4.20              4.39
A0, r19's database          6.81              7.24
==========================  ================  ================

The estimate reads about half of sign-off's drop on the same database (r20's record), so
only the change between rows counts here: 20% less on VDD and 26% less on VSS.

Slew repair at global route
---------------------------

On r19's A0, 19 pins were over the 320 ps limit at the end of the global-route stage,
although ``repair_design`` had left none over 300 ps. The incremental route that follows
it gave new guides to 13,342 nets, most within 2%, but some twice as long (net7858 from
105 to 230 um, ``_39639_/A`` from 109 to 328 ps). On the routed database the extracted
slew of a pin read up to 1.22 times its global-route estimate, from the scatter of the
coupling capacitance (10th to 90th percentile 0.10 to 0.22 fF/um on M5 and M6); the
per-layer resistance and capacitance of the estimate are within 0.81 to 1.09 of the
extraction and pessimistic overall. ``delay_data[671]_reg/D``, sign-off's worst pin in
r19, read 270 ps estimated and 317 ps extracted. ``flow/global_route.tcl`` took two
settings: a repair margin (``GRT_SLEW_MARGIN``) and repeated repairs after the last
incremental route (``GRT_SLEW_ROUNDS``). With 20% and three rounds on A0's global-route
database the estimate left no pin over 256 ps other than six clock leaf inputs and four
scan enable pins, for 206 more cells and 6.7 ps less setup slack.

On the derivative this did not hold:

========================================  ==============================================
Global route of the derivative            Result
========================================  ==============================================
A0's single repair at 10%                 SS setup -0.4 ps, hold +27.2 / +10.0 ps (SS / FF),
                                          44 pins over 320 ps (worst 448.5 ps), 17 min 46 s
20%, rounds after every incremental       stopped in ``repair_timing -setup`` with
route                                     GRT-0229, vertical edge usage 65534
20%, rounds after the timing repair only  stopped the same way (usage 65535)
20%, rounds after the timing repair,      completed in 10 min 33 s; no pin over 320 ps
setup repair without buffer removal       (worst 262.0 ps), but SS setup -13.3 ps and FF
                                          hold -40.1 ps at
                                          ``u_conn_table.g_row[0].g_col[2].u_sram.u_macro/addr_in[7]``
                                          (RSZ-0064)
========================================  ==============================================

An edge usage of 65534 is a count below zero in the incremental router, and it came each
time with the wider margin, so the cause lies in the router, not in the design. The
third variant traded the slew for a hold miss at an SRAM input. The derivative keeps A0's
single repair at 10%, the settings stay in the script with A0's values as defaults, and
its slew is repaired by the ECO stage as in A0.

Detailed route
--------------

The route ran on the global-route database with A0's single repair, at 8 threads with
nothing else of its size beside it:

====================  ==========================================
Pass                  Violations
====================  ==========================================
1                     11,592
2                     934
3                     443
4                     2
5                     0
====================  ==========================================

It took 31 min 50 s (20 min 26 s for A0 at 12 threads in r19) at a peak of 24.7 GB.

Drop on the routed database
---------------------------

``signoff run signoff/autoharp_nat_compact.toml --only ir -D final=6_route`` judged the
routed database before the ECO stage (6 min 13 s): 5.40 mV on VDD and 5.56 mV on VSS
(0.77% and 0.79%), both under clock leaf buffers in the corridor at (205, 87) um.
``make ir-breakdown`` on that folder splits them by layer, each path summing to the
tool's figure:

====================  ============  ============  ============  ============
Part                  VDD (mV)      VSS (mV)      A0 r13 VDD    A0 r13 VSS
====================  ============  ============  ============  ============
rails M1, V1, M2      2.232         2.726         8.517         8.947
via stacks V2 to V4   0.809         0.817         1.931         2.264
M5, V5, M6            0.556         0.740         0.554         0.522
M7 and V6             0.975         0.761         1.192         1.330
M8, M9, V7, V8        0.833         0.517         0.847         0.542
sum                   5.404         5.562         13.041        13.606
====================  ============  ============  ============  ============

The rails hold less than half of the drop where they held two thirds in A0: the worst
pin's rail runs 2.7 um to its via stack (VSS, from x 204.98 to 202.26 um), where A0's
ran 4.1 um to the first strap beside a macro halo. The upper layers carry about what they carried in A0. The ECO
stage still adds cells before sign-off, and A0's worst node came from a cluster of clock
buffers, so the final figure is the one of the release run (r22).

The ECO stage and the rest of the sign-off were not run on this database. The release
run (r22) builds the derivative again from an empty folder at 12 threads.
