r19: release run of A0, the liberal build and A1 from an empty build folder
=========================================================================

Run r19 is one ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at
commit afff93f, in a clean clone with an empty build folder, from 12:50 to 15:12 (UTC).
It built A0 from synthesis through the ECO stage to GDS, hand-off views and spare map,
then both respins by their ECO scripts from A0's final database, and ran the whole
``signoff run`` and the own checks on each build. Nothing was stopped, resumed or run
again by hand. It is the first such run since the respin ECO's rule check was repaired
(r18), and its commit is release 1.0 (the repository carries no tags).

The run took 2 h 22 min, where r17 took 4 h 33 min for A0 alone. It ran on a
replacement machine of the same size (15 cores, 47 GB), and every figure below equals
r17's and r18's.

Stage times
-----------

==================================  ==========  ==============================================
Stage                               Finished    Figures
==================================  ==========  ==============================================
synthesis, floorplan, grid          12:51       53.02% utilization at the floorplan
placement, clock tree               13:02       45,746 placed cells
global route                        13:12
detailed route                      13:34       11,768, 985, 426, 13, 0 violations in 20 min
                                                26 s, peak 28.8 GB (r17: 1 h 10 min, 28.3 GB)
ECO stage                           13:56       42 added, 34 resized, 0 moved, 211 nets; one
                                                detailed route, 0 violations in 17 min 43 s
                                                (CPU 2 h 42 min), peak 32.4 GB
final views, GDS, hand-off, map     14:00
A0 ``signoff run``                  14:14       SIGNOFF PASS, 28 passed
A0 own checks                       14:24       10 of 10 passed
liberal ECO, views, hand-off        14:34       27 min for the ECO script (r18: 67 min)
A1 ECO, views, hand-off             14:48       8 min for the ECO script (r18: 29 min)
liberal sign-off and own checks     15:00       SIGNOFF PASS, 29 passed; 8 of 8
A1 sign-off and own checks          15:12       SIGNOFF PASS, 29 passed; 8 of 8
==================================  ==========  ==============================================

The last lines of the make::

    build/autoharp_nat: SIGNOFF PASS autoharp_nat: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record, own checks: 10 passed, 0 failed
    build/autoharp_nat_liberal: SIGNOFF PASS autoharp_nat_liberal: 29 passed; not
      applicable: antenna, rebuilt, levels, faults, record, own checks: 8 passed, 0 failed
    build/autoharp_nat_a1: SIGNOFF PASS autoharp_nat_a1: 29 passed; not applicable:
      antenna, rebuilt, levels, faults, record, own checks: 8 passed, 0 failed

A0
--

=========================  ===========================  ===========================
Figure                     r19                          r17
=========================  ===========================  ===========================
setup SS / TT / FF         +5.8 / +148.6 / +204.5 ps    +5.8 / +148.6 / +204.5 ps
hold SS / TT / FF          +11.2 / +11.0 / +1.0 ps      +11.2 / +11.0 / +1.0 ps
scan shift setup SS        +26.4 ps                     +26.4 ps
worst slew SS              318.1 ps                     318.1 ps
drop VDD / VSS             1.86% / 1.94%                1.86% / 1.94%
clock-pin slew TT          58.4 ps                      passes
port skew SS               38.4 ps (limit 41.7)         passes
wire                       572,875 um                   572,875 um
power TT                   88.3 mW                      88.3 mW
loop margin SS             125.3 ps                     125.3 ps
=========================  ===========================  ===========================

The worst setup path runs from ``rec_conn[8]_reg`` to ``u_tracker.t1_older[165]_reg``,
the worst hold path from ``delay_data[1280]_reg`` to ``store_data[645]_reg/SI`` at FF.
The scan shift simulation passed on all nine chains (8,812 flops on chains), and the
hand-off constraint check found 0 of 36 worst slacks that differ by more than 0.05 ps.
``runs/signoff.csv``, written again by ``--record``, is byte for byte the committed
file, and the layout picture drawn from this run's final DEF is byte for byte
``doc/images/autoharp_nat_final.png``.

Respins
-------

The liberal ECO used 14 spare gates and 1 spare flop (``spare_ctrl_flop_2``), touched
39 nets and routed them in three rounds to 0 router violations and 0 new rule-check
markers (two corner-spacing markers in round 1, one of them and a minimum-area marker
in round 2, the minimum-area marker patched in round 3). The TIME_WAIT ECO used 5
spare gates of the tracker cluster on top, touched 16 nets and routed them in two
rounds (three corner-spacing markers in round 1, none in round 2). A1 uses 19 spare
gates and 1 spare flop in all, within the budget of 30 gates a change::

    liberal  before  SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
             after   SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
             loop 125.3 ps before, 62.4 ps after; 39 nets, 642.0 um and 720 vias
             before, 1,375.7 um and 1,410 vias after
    A1       before and after as above; loop 62.4 ps before and after; 16 nets,
             84.5 um and 218 vias before, 173.1 um and 352 vias after

The XOR of all 18 base layers through M1 found no difference between either respin's
GDS and A0's. ``frozen`` passed 9 of 9 items on both (18 and 26 nets in the M1 except
lists), ``equiv`` proved each respin's final netlist equivalent to its patched RTL,
and ``routing`` and ``drc`` passed (drc reads 116 of its 580 windows, as sign-off
draws them). Both respins read A0's timing within a picosecond.

The spare maps of this run mark 53 (liberal) and 58 (A1) cells as ``used``. Of these,
38 are spare flops whose QN drives a buffer in A0 already (on A0's final database, 37
spare flop outputs drive an HB4xp67 hold buffer of a scan link and two a BUFx3 or
BUFx4f), so the map did not tell the spares that the changes took. After the run,
``flow/spare_map.tcl`` compares each spare's connections with A0's and marks it
``used`` only where they differ. Run by hand on this run's databases, it marks 15
cells (liberal: 14 gates and the flop) and 20 (A1: 19 gates and the flop), exactly the
cells that the ECO scripts report. With a base database that lacks the spares (A0's
``3_pdn.odb``) it stops with FLW-0098 and writes no map.

After the run
-------------

These ran on r19's build folder with the configurations of commit afff93f, after the
make had ended.

``signoff run --release`` (the release bars, under which nothing may be open) on each
build::

    A0       SIGNOFF PASS autoharp_nat: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults
    liberal  SIGNOFF PASS autoharp_nat_liberal: 30 passed; not applicable: antenna,
             rebuilt, levels, faults
    A1       SIGNOFF PASS autoharp_nat_a1: 30 passed; not applicable: antenna,
             rebuilt, levels, faults

``record`` joins the passed checks here, holding each build's figures to
``runs/signoff.csv``.

Three more DRC draws on each build (``signoff run --only drc --seed N``, seeds 11, 12
and 13, 116 windows each) passed 3 of 3 items, nine runs in all. The seeds draw the
same windows on every build. Counted by the centre of each window's Active shapes,
the four draws of a build (the make's and these three) cover about 227 of the 580
windows. On A1 they cover the spare sites of the liberal change near the control
register decode (166, 107 um) and in three squares, but none covers the TIME_WAIT
change's cells beside the tracker (145, 82 um). As a probe there, the platform's
KLayout deck ran on a 35 x 25 um clip, (130, 70) to (165, 95) um, of A0's and of A1's
GDS. Every rule counted the same number of markers in both (the clip's cut edges give
markers in both). The probe compares counts only, not positions, and is not a
committed check. Three more draws on A1 (seeds 14, 15 and 16) passed 3 of 3 items
each, and the windows of seed 16 hold all five spare gates of the TIME_WAIT change.
The seven draws on A1 cover about 264 of the 580 windows by the same count.

Not done or open
----------------

* The ECO stage's detailed route still starts with passes over the whole die. It took
  17 min 43 s here against 1 h 00 min in r17, with the same work (``signoff/pending``,
  row ``eco_routing``).
* DRC reads a sample of 116 windows of 580 on each build a run. Four draws a build
  cover about 227 windows, seven on A1 about 264 (see above).
* The CI dry run (``.ci/run`` in a clean clone with an empty home folder) passed 6 of 6
  steps at afff93f (at 3 threads) and at d64db42 (as committed, 8 threads).
