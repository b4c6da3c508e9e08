r16: slew repair in the ECO, and sign-off from an empty build folder
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 708492e in a clean clone with
an empty build folder, in one piece: synthesis, floorplan, grid, placement, tree, global
and detailed routing, the ECO stage, the final views, GDS, hand-off views, spare map,
the whole ``signoff run`` and the own checks. It started at 02:17 and ended at
07:35 (UTC), 5 h 18 min.

Cause of r14's slew misses
--------------------------

r14's sign-off read 9 pins over the 320 ps limit at SS. The ECO report of r14 had listed
the same 9 pins after its route (``_53074_/B`` at 344.33 ps, sign-off 344 ps), so the
flow's extraction and sign-off agree on these nets. The r14 and r15 records said that
the flow had seen no violator there, which was wrong: the routed database had 21 pins
over the limit before the ECO, and 9 after it.

The worst net was made by the ECO itself. Before the ECO, ``place7859`` (BUFx3) drove
100 um to four loads near x = 145 um, at 338 ps. The ECO's ``repair_design`` put a new
repeater, ``wire14934``, 0.3 um from that driver and sized it HB1xp67, one of the hold
buffers that the flow frees for hold repair, which left 344 ps. Two habits of
``repair_design`` on a routed database combine here:

* It takes the hold buffers as repeaters whenever they are allowed.
* It places its repeaters beside the driver. It has no route to place them along, and
  the new nets have no parasitics (EST-0027), so it judges the fix on no wire at all.
  A trial on r13's database put ``wire14936`` 9 um from its driver with 90 um of wire
  behind it.

Fix
---

``flow/eco.tcl`` now bars the hold buffers during the slew repair, repairs to 10% under
the limit, and then moves each new repeater halfway between its driver's pin and the
centre of its loads' pins before legalization (upstream repeaters first). On r13's
database the repair found 16 nets, resized 3 drivers and inserted 13 buffers, of which
12 moved.

Before the full run, the same repair ran on r13's routed database in a trial session,
and the touched nets were routed in the held-wiring session of the respin scripts. Its
extraction read no pin over the limit (worst ``delay_data[671]_reg/D`` at 317.0 ps),
setup +3.8 ps at SS with the loop margin in the constraints, and hold +4.0 ps at FF.

``repair_design`` does not see every pin that the margin should catch.
``delay_data[671]_reg/D`` stays at 317.0 ps, where an INVx1 drives 42 um, with the
margin of 10% and also with a design limit of 288 ps set for the repair. It found the
same 16 nets both ways, so on a routed database it appears to judge the drivers and not
the far loads. That pin passes sign-off by 3 ps, and a stronger slew repair would have to
read the load pins' slew from the timer and size or split the net itself.

ECO and detailed route
----------------------

The chain from an empty folder repeated r13's placement, tree and global route: the
netlist and the databases of the floorplan, grid, placement and tree are byte for byte
r13's, the global route's database differs in 323 bytes with a log equal to r13's apart
from run times, and the detailed route counted 11,768, 985, 426, 13 and 0 violations,
as r13's did, in 1 h 27 min. Its database is not byte for byte r13's this time.

On the extracted routed database, with the tracker loop at 120 ps of added setup
uncertainty::

    routed      SS  setup  -35.9 ps  tns -228.6 ps  hold   3.1 ps
    routed      FF  setup 218.7 ps  tns    0.0 ps  hold  -7.8 ps
    slew        16 nets, 3 drivers resized, 13 buffers inserted, 12 moved halfway
    setup       17 endpoints, 32 cells resized (6 up, 26 Vt)
    hold        16 endpoints, 15 buffers
    ECO: 42 cells added, 34 resized, 0 moved, 211 nets routed again
    after ECO   SS  setup    5.3 ps  tns 0.0 ps  hold  18.9 ps
    after ECO   FF  setup  219.1 ps  tns 0.0 ps  hold   3.1 ps

The after-ECO report lists no pin over the slew or capacitance limit. The 42 added cells
are the 14 port-skew buffers, 13 slew buffers and 15 hold buffers. The detailed route
ran once and converged in 1 h 23 min at a peak of 31,955 MB::

    iteration   violations   elapsed
    0           885          32.3 min
    1           106          32.4 min
    2            98           2.8 min
    3, 4          3          10.8 min
    5             0           4.6 min

Sign-off
--------

The whole ``signoff run`` of the make run, with ``--record``::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row autoharp_nat:electrical: remove the row
    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, placement, lvs,
          parasitics, slack, corners, grid, power, macros, gatesim, ir, constrained,
          exceptions, clocks, sdc, routing, mutants, drc, goals
    SIGNOFF FAIL autoharp_nat (not signed off): 27 passed; failed: electrical

Every slew, capacitance and port item passed, and the only failing item was the stale
pending row. Commit 490ace6 removed it, and ``signoff run`` with ``--record`` then ran
again on the same build folder in a clone of that commit (r16b, no stage rebuilt)::

    PASS  lock, size, design, structure, bench, coverage, crossings, equiv, placement, lvs,
          electrical, parasitics, slack, corners, grid, power, macros, gatesim, ir,
          constrained, exceptions, clocks, sdc, routing, mutants, drc, goals
    SIGNOFF PASS autoharp_nat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==========================  ==========================
Figure                          r14                         r16
==============================  ==========================  ==========================
Setup SS / TT / FF (ps)         +6.2 / +148.6 / +203.9      +5.8 / +148.6 / +204.5
Setup scan_shift (ps)           +27.8 / +211.7 / +308.2     +26.4 / +211.8 / +308.3
Hold SS / TT / FF (ps)          +11.3 / +10.9 / +1.0        +11.2 / +11.0 / +1.0
Slew over 320 ps at SS (pins)   9 (worst 344 ps)            0 (worst 318.1 ps)
Drop VDD / VSS                  1.86% / 1.94%               1.86% / 1.94%
Router violations, DRC          0, no marker                0, no marker
Cells final, cell area          52,790, 7,676.6 um2         52,796, 7,677.2 um2
Wire                            573,003 um                  572,875 um
Power at TT                     88.3 mW                     88.3 mW
ECO size                        36 added, 32 resized        42 added, 34 resized
ECO detailed route              1 h 16 min                  1 h 23 min
Loop margin (own check)         125.1 ps                    125.3 ps
==============================  ==========================  ==========================

The tightest setup path is r14's (``rec_conn[8]_reg`` to ``u_tracker.t1_older[165]_reg``),
and the tightest hold is r14's at FF (``delay_data[1280]_reg`` to ``store_data[645]_reg/SI``).
The worst slew is the pin that the repair does not see (see above), at 318.1 ps. The own
checks passed, 10 of 10, among them the scan shift simulation of every chain on the final database, the loop margin and the hand-off constraint and timing checks.

Not done
--------

* The ECO's detailed route still covers the whole die in its first passes (1 h 23 min).
  The held-wiring route served the trial but is not the stage's route.
* The slew repair misses load pins on routed nets, so the 10% margin is not a guarantee.
* The 21 pins over the slew limit before the ECO stage remain; the global route's
  estimate of the worst net (182 ps) against the extraction after routing (338 ps) has
  not been traced.
