r22: release run of A0, the liberal build, A1 and the compact derivative
========================================================================

Run r22 is one ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at
commit 1670a5e, in a clean clone with an empty build folder, started at 00:07 (UTC). It
is the first run of ``make signoff`` with the compact derivative as a fourth build,
laid out only after A0, the liberal build and A1 have left their routing stages, and
with the machine's memory sampled every 10 s (``scripts/memory_watch.sh``).

Every stage ran in that one make, and nothing was stopped, resumed or run again by
hand. The make ended at 03:45 after 3 h 37 min, with the exit status 2 of a failed
build, the derivative's.

Stage times
-----------

==================================  ==========  ==============================================
Stage                               Finished    Figures
==================================  ==========  ==============================================
A0 synthesis, floorplan, grid       00:09       byte for byte r19's netlist and databases
derivative synthesis                00:08       its patched sources, beside A0's stages
A0 placement, clock tree            00:18       byte for byte r19's databases
A0 global route                     00:30       same report as r19
A0 detailed route                   00:55       11,768, 985, 426, 13, 0 violations in 23 min
                                                10 s, peak 29.0 GB
A0 ECO stage                        01:20       42 added, 34 resized, 211 nets; one detailed
                                                route, 0 violations in 20 min 59 s, peak
                                                32.5 GB
A0 final views, GDS                 01:23
A0 ``signoff run``                  01:43       SIGNOFF PASS, 28 passed
A0 own checks                       01:53       10 of 10 passed
liberal ECO                         01:55       15 spares, 39 nets, three route rounds
A1 ECO                              02:08       5 spares, 16 nets, two route rounds
liberal sign-off, own checks        02:14       SIGNOFF PASS, 29 passed; 8 of 8 at 02:26
A1 sign-off, own checks             02:34       SIGNOFF PASS, 29 passed; 8 of 8 at 02:48
derivative floorplan, grid          02:16       started at 02:11, once A1's ECO had ended
derivative placement, clock tree    02:30       46,115 placed cells, as r21
derivative global route             02:38       same report as r21
derivative detailed route           03:01       11,592, 934, 443, 2, 0 violations in 20 min
                                                33 s, peak 25.4 GB
derivative ECO stage                03:20       34 added, 26 resized, 160 nets; one detailed
                                                route, 0 violations in 14 min 56 s, peak
                                                28.0 GB
derivative final views, GDS         03:22
derivative ``signoff run``          03:35       SIGNOFF FAIL, 27 passed, failed: clocks
derivative own checks               03:45       10 of 10 passed; floorplan fault cases pass
==================================  ==========  ==============================================

Released builds
---------------

All three released builds came out as in r19. A0's figures equal r19's to the last
digit, and A0's ``--record`` left ``runs/signoff.csv`` byte for byte unchanged.
``scripts/compare_final.py`` compared each build's final DEF and every layer of its GDS
with r19's::

    A0:      DEF: 2016510 and 2016510 lines, equal
             GDS: 43 and 43 layers, 31049712 shapes in the first, 0 layers different
    liberal: DEF: 2017961 and 2017961 lines, equal
             GDS: 43 and 43 layers, 31052532 shapes in the first, 0 layers different
    A1:      compare_final: the layouts are equal

Its fault case, A0 against the liberal build of r19, reports the DEF different and 13
layers different (M1 and every layer above it), and exits with 1. The layout stages of
A0 now read the derivative's settings with A0's defaults and are run from one macro of
the Makefile, so this comparison shows that neither change moved A0.

Memory
------

The machine's memory, sampled every 10 s over the whole make, peaked at 45.2 GB of 47 GB (01:38:51). The
highest samples:

    01:37:11,40517
    01:38:41,43317
    01:38:51,45233

They fall while A0's ``signoff run`` ran beside the liberal ECO script, whose rule
check of the changed nets' window runs in a session of its own. After the derivative's
layout began at 02:11 the machine never used more than 28.8 GB (03:18, its ECO stage's
route).

A0's detailed route peaked at 29.0 GB and its ECO stage at 32.5 GB in their own
sessions. The derivative's detailed route (25.4 GB) and ECO stage (28.0 GB) ran after
the released builds had left their routing stages, as the Makefile orders them.

Compact derivative
------------------

The derivative's layout came out as r21's through global route (46,115 placed cells,
the same global-route report) and routed clean in the same five passes. Its sign-off
fails on one check, the clock-pin slew at TT::

    FAIL  clocks       14 of 16 items passed, 405 s
            fail slew/func/TT: 64.728 ps (at most 60), u_ctrl.u_engine.path_way_q[3]_reg/CLK; 10 of 8848 pins over
            fail slew/scan_shift/TT: 64.728 ps (at most 60), u_ctrl.u_engine.path_way_q[3]_reg/CLK; 10 of 8848 pins over
    SIGNOFF FAIL autoharp_nat_compact (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================================  ==================================
Figure                      derivative (r22)                    A0 (r22, equal to r19)
==========================  ==================================  ==================================
die                         246.402 x 194.670 um, 47,967 um2    289.926 x 194.670 um, 56,440 um2
utilization final           66.1%                               56.0%
setup func SS / TT / FF     +5.1 / +166.5 / +227.2 ps           +5.8 / +148.6 / +204.5 ps
setup scan_shift SS         +12.6 ps                            +26.4 ps
hold SS / TT / FF           +17.5 / +10.4 / +1.2 ps             +11.2 / +11.0 / +1.0 ps
worst slew SS               290.1 ps (``_68147_/B``)            318.1 ps
clock-pin slew TT           64.7 ps, 10 pins over 60            58.4 ps
port skew SS                30.1 ps (limit 41.7)                38.2 ps
drop VDD / VSS              0.77% / 0.79% (5.40 / 5.56 mV)      1.86% / 1.94%
wire                        567,526 um, 534,225 vias            572,875 um, 531,046 vias
router violations, DRC      0, no marker beyond stock           0, the same
placed / final cells        46,115 / 53,202, 7,706.9 um2        45,746 / 52,796, 7,677.2 um2
power TT                    88.5 mW                             88.3 mW
ECO stage                   34 added, 26 resized, 160 nets,     42 added, 34 resized, 211 nets,
                            14 min 56 s route                   20 min 59 s route
==========================  ==================================  ==================================

Before its ECO stage the routed derivative had 59 pins over the slew limit, up to
527 ps (``_68690_/B``), where A0 had 21; the ECO's repair left none (worst 290.1 ps at
sign-off). Setup went from -34.9 to +5.1 ps at SS and hold at FF
from -4.7 to +1.5 ps in the stage.

The clock-pin slew fails on a leaf of the control engine's registers. A0's flow has
no repair of clock slew after the tree is built: its own tree met the limit with
58.4 ps. This leaf is the first repair for the next run, judged at the ECO stage.

Own checks of the derivative
----------------------------

All ten own checks pass on the derivative, with its own outline targets and patched
sources::

    PASS utilization        62.57% of 46080.3 um2 (cells 6362.1, macros 22471.7), target 62.5 +- 1
    PASS aspect             core 242.082 x 190.350 um, west to east over south to north 1.272, target 1.27 +- 0.02
    PASS loop_margin 125.3 ps at SS into u_tracker.t2_checks[7]_reg/D, margin 120.0 ps
    PASS slvt_share 0.23% of cells are SLVT, limit 28%
    PASS share            1158 spare cells (114 flops, 1044 gates) in 46131 instances, 2.51% (at least 2.0%)
    PASS squares          54 of 80 squares of 25 um have 156 um2 or more of free rows, 0 lack 1 flop and 4 gates
    PASS spare_leaves/tracker     3 spare flops, 0 behind a clock gate or unclocked
    PASS latency every one of 455 headers left 13 cycles after it arrived
    own checks: 10 passed, 0 failed

The floorplan check's fault cases on the derivative fail as they must: a turned macro
and a moved pin fail ``macro_pairs`` and ``pin_sides``, and the derivative held to
A0's targets fails ``aspect`` and ``utilization``. The derivative's ``--record`` added
its 15 figures to ``runs/signoff.csv``; the released builds' rows are unchanged.

Not run or not checked
----------------------

* The derivative's clock-pin slew was not repaired; no second release run was made.
* ``signoff run --release`` was not run on r22's builds.
* DRC read its sample of 100 of the derivative's 500 windows and 116 of A0's 580.
