r26: release run at 61207f3; the derivative's ECO route breaks a 73-load net
============================================================================

Run r26 is one ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at
commit 61207f3, in a clean clone with an empty build folder on a new machine (the
earlier machine's build folders were lost with it), started at 06:36:18 (UTC). The
flow and sign-off configurations equal 95564c7's: the derivative hangs at most one SRAM
on a clock leaf (``CTS_SRAMS_PER_LEAF=1``) and its ECO stage holds the registers in the
setup repair with a margin of 25 ps (``ECO_KEEP_REGISTERS=1``, ``ECO_SETUP_MARGIN=25``).
Every new setting defaults to A0's value.

Stage times
-----------

==================================  ==========  ==============================================
Stage                               Finished    Figures
==================================  ==========  ==============================================
A0 synthesis, floorplan, grid       06:38
A0 placement, clock tree            06:49
A0 global route                     07:02
A0 detailed route                   07:25       0 violations, 21 min 49 s, peak 28.2 GB
A0 ECO stage                        07:49       42 added, 34 resized, 211 nets, as r19;
                                                route 19 min 12 s, peak 32.2 GB
A0 final views, GDS                 07:51
A0 ``signoff run``                  08:07       SIGNOFF PASS, 28 passed
A0 own checks                       08:16       10 of 10 passed
liberal ECO, sign-off, own checks   08:18       SIGNOFF PASS (29 passed) at 08:36; own
                                                checks 8 of 8 at 08:48
A1 ECO, sign-off, own checks        08:31       SIGNOFF PASS (29 passed) at 08:58; own
                                                checks 8 of 8 at 09:11
derivative synthesis                06:37       beside A0's stages
derivative floorplan, grid          08:38       started at 08:34, once A1's ECO had ended
derivative placement, clock tree    08:53       16 SRAMs on 16 leaves, at most one each
derivative global route             09:02
derivative detailed route           09:23       11,506, 1,003, 401, 17, 0 violations in
                                                19 min 24 s, peak 25.1 GB
derivative ECO stage                09:43       13 added, 140 resized, 394 nets; one route,
                                                0 violations in 15 min 42 s, peak 27.7 GB
derivative ``signoff run``          09:58       SIGNOFF FAIL, 25 passed; failed: slack,
                                                clocks, electrical
==================================  ==========  ==============================================

Released builds
---------------

A0, the liberal build and A1 give SIGNOFF PASS (28, 29 and 29 passed) and pass every own
check (10, 8 and 8). A0's figures equal r19's to the last digit (setup +5.766 ps at SS,
hold +1.018 ps at FF, 572,870 um of wire, 88.3 mW), and the ``--record`` of the three
builds left ``runs/signoff.csv`` byte for byte unchanged. r19's and r22's final
layouts were lost with the earlier machine, so the DEF and GDS comparison of r22 was not
repeated in this run.

The derivative
--------------

The clock-pin slew is repaired: sign-off's worst clock pin reads 46.4 ps at TT against
the 60 ps limit (64.7 ps in r22), and ``clocks`` fails only on the stale pending row,
which asks to be removed. The ECO stage broke setup and slew instead::

    routed           SS  setup   -39.7 ps  tns    -769.2 ps
    ECO: 8864 registers held in the setup repair
    [INFO RSZ-0051] Resized 163 instances: 42 up, 0 up match, 0 down, 121 VT
    ECO: 13 cells added, 140 resized, 0 moved, 394 nets routed again
    after ECO        SS  setup   -64.9 ps  tns    -447.3 ps  hold    16.7 ps
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 52 pins over; worst _68690_/B 0.5547 ns (at most 0.32)
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.064928 ns (at least 0), rec_conn[5]_reg/QN to u_tracker.t1_older[225]_reg/D; 22 of 19800 endpoints miss

The routed database before the ECO equals trial r23's part 1 (-39.7 ps), and the repair
estimated +25.1 ps as in r23. All 52 pins over the slew limit are loads of one net,
``net6175``, whose driver ``place6175`` the repair upsized from BUFx10 to BUFx12f. The
stage then destroyed the net's wires and routed its 73 loads again with every other wire
held, and the new route had 13.0 kohm in all and a wire delay of 237 ps to
``_67903_/B`` on the worst path. Nets of 24 to 44 loads whose drivers were upsized in
the same stage came back within their limits. Of the 140 resized cells, 102 changed
their Vt only, whose pins and wires would have fitted as they were, and their nets were
routed again with the rest.

Memory
------

The machine's memory, sampled every 10 s, peaked at 39.3 GB of 47 GB at 08:03:34, while
A0's sign-off ran beside the liberal ECO script. From 09:58 on, trial r27 ran on the
same machine, so the later samples are not the release run's alone.
