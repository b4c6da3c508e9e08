r17: A0, the liberal build and A1 from an empty build folder
============================================================

Run r17 built the three builds in a clean clone with an empty build folder, at 12
threads, in two make runs on the same folder:

1. ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at commit 9442c06,
   from 09:36 to 14:09 (UTC). It built A0 from synthesis to GDS, hand-off views and
   spare map and ran A0's whole ``signoff run`` and own checks. Its liberal ECO was
   stopped by hand in the second route round (see Liberal ECO below), so the respins
   were not built by this make.
2. ``make -k -j 2 THREADS=12 SIGNOFF_ARGS=--record signoff-liberal signoff-a1`` at
   commit 6d028fc, from 14:28 to 16:54. Every A0 stage printed ``stamp ...:
   unchanged``, so no A0 stage ran again, and the make built and signed off both
   respins from A0's final database (the clone moved to later commits that change
   only sign-off configuration, see below).

A0
--

The thread count is 12, not r16's 8. The netlist, placement, tree and global route
gave r13's and r16's figures (global route -169.6 ps at SS before repair, -0.0 ps
after it), and the detailed route counted 11,768, 985, 426, 13 and 0 violations, as
r13's and r16's did, in 1 h 10 min (r16: 1 h 27 min at 8 threads), peak 28.3 GB. The
ECO stage read the same figures as r16's (routed: SS -35.9 ps, FF hold -7.8 ps; ECO: 42
cells added, 34 resized, 211 nets; after: SS +5.3 ps, FF hold +3.1 ps), and its detailed
route took 1 h 00 min at a peak of 33.2 GB (r16: 1 h 23 min). A0 reached its final
views at 12:50, 3 h 14 min after the start. Its layout picture is byte for byte r16's.

``signoff run`` on A0::

    SIGNOFF PASS autoharp_nat: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Setup +5.8 / +148.6 / +204.5 ps at SS / TT / FF, hold +11.2 / +11.0 / +1.0 ps, scan
shift setup +26.4 ps at SS, worst slew 318.1 ps (``delay_data[671]_reg/D``), drop
1.86% / 1.94% on VDD / VSS, 572,875 um of wire, 88.3 mW at TT: r16's figures. The own
checks passed, 10 of 10, among them the scan shift simulation of every chain (8,812
flops on chains), the loop margin (125.3 ps) and the hand-off constraint and timing
checks (0 of 36 worst slacks differ by more than 0.05 ps).

Liberal ECO
-----------

``eco/liberal_mode.tcl`` on A0's final database used 14 spare gates (4 BUFx2, 3 AND2x2,
2 NOR2x1, 2 OAI21x1, 1 AOI21x1, 1 NOR3x1, 1 NAND2x1) and 1 spare flop
(``spare_ctrl_flop_2``), within the budget of 30 gates, and touched 39 nets. Two of the
BUFx2 are the new repeaters of ``bus_wdata[2]_reg/QN`` to the liberal bit
(``liberal_wdata_n_0`` and ``_1``); without them, a trial on r16's database read 8 pins
over the slew limit at SS (worst 355 ps), all on that net. The held-wiring route
routed the 39 nets to 0 violations with 25 of them keeping part of their A0 wire:
642.0 um and 720 vias before, 1,376.3 um and 1,420 vias after, in 3 min 35 s at a peak
of 9.4 GB. Slack before and after the change, on the ECO's own extraction::

    before  SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
    after   SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
    tracker loop at SS: 125.3 ps before, 62.4 ps after (into store_data[161]_reg/D)
    paths through the changed logic: 136.4 ps before, 62.4 ps after

The new rule check over the touched nets' wires (128.7, 64.6 to 257.0, 165.6 um) found
207 markers in its window. 179 name one net alone, of the kind that it marks on A0's own
nets all over the window; 4 of these lie on a touched net (``_21840_``) and are not
counted. 2 markers lie between a new wire and a held A0 wire::

    Corner Spacing  M2  _31326_ and liberal_ctrl_word    (169.259, 132.966)
    Corner Spacing  M3  _18745_ and liberal_wdata_n_0    (191.646, 105.773)

The first make's ECO then routed both pairs again with all four nets as ordinary wires
(round 2); the router found no violation, and the check found both markers unchanged.
Its first version would then have stopped the build (the single-net markers also kept
it from ending), so the make was stopped by hand. The script now counts only markers
between two nets, routes one round, and writes what remains to
``reports/eco_spacing_remaining.rpt`` with a ``NOT REPAIRED`` line. The two markers stay
open (``signoff/pending``).

``scripts/m1_changed_nets.py`` lists 38 nets whose M1 items differ from A0's (29 with
new V1 positions, 10 that lost some, one in both), all of them touched nets. They are
the except list of ``signoff/autoharp_nat_liberal.toml``.

A1 ECO
------

``eco/time_wait_reopen.tcl`` on the liberal build's database used 5 spare gates of the
tracker cluster (NAND3x1, NOR3x1, NAND2x1, AND2x2, AO21x1) and no flop, so A1 uses 19
spare gates and 1 spare flop in all. It touched 16 nets and routed them to 0 violations
(84.5 um and 218 vias before, 173.4 um and 354 vias after; route session 49 s, peak
7.1 GB)::

    before  SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
    after   SS setup 5.8 ps  hold 11.2 ps   FF setup 219.1 ps  hold 1.0 ps
    tracker loop at SS: 62.4 ps before and after
    paths through the changed logic: 274.3 ps before, 228.3 ps after

The rule check (134.6, 73.8 to 160.2, 89.7 um) found 18 markers, 3 of them between a
new wire and a held A0 wire, all corner spacing on M3: ``reopen_state_next`` with
``_29453_`` and with ``net7875``, and ``net5290`` with ``_18149_``. They are not repaired
and stand in ``signoff/pending`` beside the liberal build's two, which A1 inherits.
Sign-off's frozen check counts 26 nets with M1 changes in A1 (VIA12 vias new or gone).

Sign-off of the respins
-----------------------

``signoff run`` with ``--record`` on each respin, within the second make, with the
respins' configurations of commit e2b13c2 (see below)::

    liberal  SIGNOFF FAIL autoharp_nat_liberal: 26 passed; failed: frozen;
             open: routing, drc
    A1       SIGNOFF OPEN autoharp_nat_a1: 27 passed; open: routing, drc
    liberal  (r17b) SIGNOFF OPEN autoharp_nat_liberal: 27 passed;
             open: routing, drc

Both respins read A0's timing to within a picosecond: setup +5.8 / +148.7 / +203.9 ps
at SS / TT / FF, hold +11.2 / +11.0 / +1.0 ps, scan shift setup +26.3 ps at SS, worst
slew 318.1 ps, drop 1.86% / 1.94%, 88.3 mW. Frozen counts no cell added, removed,
resized or moved, and 39 (liberal) and 55 (A1) nets routed again. Coverage reads 99.4%
of lines and 99.3% of branches of the patched RTL, mutants 93.3% (95.0% in control).
``routing`` lists exactly the ECO scripts' remaining markers (2 and 5) and ``drc`` the
liberal build's two (M2.S.6, M3.S.6) in both, since its 116 windows of 580 missed A1's
three; each is under a pending row. No other check of either build failed.

``frozen`` failed in the liberal run only on its except list: the first lister compared
each net with itself and named 38 nets, of which sign-off matched 18 (a via that stays
while its pin moves to another net is no M1 change). The lister now counts a change
only where the other layout has no such item at that place, which gives sign-off's 18
and 26 nets. The corrected list reached the clone (commit e2b13c2) before A1's sign-off
started, and ``signoff run --only frozen`` on the liberal build then passed 9 of 9
items. r17b is the liberal build's whole ``signoff run --record`` again at e2b13c2 on
the same build folder, with no stage rebuilt.

The clone was brought forward twice while the second make ran: to 52c0907 (the liberal
except list and the pending rows) before the liberal sign-off started, and to e2b13c2
before A1's. Both commits change only ``signoff/`` and ``scripts/m1_changed_nets.py``,
which no build stage reads.

Own checks of the respins (``RESPIN_CHECKS`` in the Makefile: four-state reset, clock
report, scan shift simulation of every chain, loop margin with A0's reserve spent,
base-layer XOR, equivalence with the patched RTL, hand-off constraint and timing
checks)::

    liberal  own checks: 8 passed, 0 failed
    A1       own checks: 8 passed, 0 failed

The XOR found all 18 base layers of each respin equal to A0's; its fault case (one cell
moved, ``make xor-base-fault``) failed on 13 of 18 layers at the moved cell and nowhere
else, as it must. The equivalence proved 11,281 of 11,281 outputs and next states of
each respin's final netlist against its patched RTL's netlist. The loop margin reads
62.4 ps at SS on both respins (125.3 ps on A0).

Not done in r17
---------------

* The corner-spacing markers (2 in the liberal build, 5 in A1) are not repaired.
* The equivalence fault cases (``make liberal-equiv-fault``, ``make a1-equiv-fault``) did
  not run within r17; they ran afterwards on r17's build folders (below).
* The respins were not built by the same make run as A0, and ``v1.0`` is not tagged.

Both respin targets of the second make ended with ``make rc=2``, because
``signoff-liberal`` and ``signoff-a1`` end in SIGNOFF PASS and the runs gave OPEN.

After r17
---------

Correction. The second round of the first make did not show that the markers stay.
The ECO's rule check called ``drt::check_drc`` twice in one session, and the checker
keeps the design that its first call read, so round 2 was judged on round 1's wires
and repeated round 1's two markers to the digit. A trial with routing keep-outs at the
markers (commit 26a0d9e's approach) repeated them in the same way in rounds 2 and 3,
while its route session had put ``liberal_ctrl_word`` on a new path; a check of that
trial's database in a fresh session found the M2 marker gone and the M3 one moved
(``_18745_`` and ``liberal_wdata_n_0`` at 191.682, 105.773 um). What r17's round 2
really left is not known. The rule check now runs in a session of its own
(``eco/eco_check.tcl``), and later rounds route with keep-outs at the markers.

The equivalence fault cases ran on r17's build folders (``scripts/respin_equiv.sh
--fault`` with A0's netlist as the reference): both the liberal build's and A1's final
netlists differ from A0's, and both cases passed (449 s and 523 s).
