r18: corner spacing of the respins repaired
============================================

Run r18 rebuilt both respins with the repaired rule check of the ECO route and signed
off all three builds. It ran ``make signoff THREADS=12 SIGNOFF_JOBS=2
SIGNOFF_ARGS=--record`` at commit ba03a4d in r17's clone and build folder. Every A0
stage's content stamp was unchanged, so A0's database, GDS and views are r17's (made
from an empty folder at 9442c06), and A0's whole ``signoff run`` and own checks ran
again. Both respin ECOs and every stage after them ran anew.

Cause
-----

r17 left two corner-to-corner spacing markers in the liberal build and five in A1,
where a new wire meets a held A0 wire. Two faults kept the ECO from repairing them.

The rule check after each ECO round called ``drt::check_drc`` in the ECO's own session.
The checker keeps the design that its first call read, so every later round was judged
on round 1's wires. r17's second round, which routed both nets of each pair as ordinary
wires, and the first keep-out trial both reported round 1's markers to the digit. A
check of the trial's database in a fresh session found the M2 marker gone and the M3
one moved::

    round 1   Corner Spacing  M3  _18745_ and liberal_wdata_n_0  (191.646, 105.773)
    fresh     Corner Spacing  M3  _18745_ and liberal_wdata_n_0  (191.682, 105.773)

The route session holds every other net as special wiring. Its router does not see a
corner of a new wire against such a wire, and its own patch against the M2 corner
(``RECT ( -19 -9 -14 9 )`` on the VIA23 of ``liberal_ctrl_word``) left 18.2 nm where
the rule asks for 20 nm.

Fix
---

* The rule check runs in a session of its own on a copy of the database
  (``eco/eco_check.tcl``). It first reads the same window of the ECO's input, and
  counts only the markers on routed nets that the input does not have. The input's
  205 markers in the liberal window (one-net markers of A0's own wiring, which
  sign-off's routing check does not report) are no longer counted or dropped by rule.
* Each further round routes from the route database again with a routing keep-out
  over each marker found so far, grown by 4 nm, in the route session's copy only.
* ``eco/eco_check.tcl`` stops with an error on a window of three numbers and on a
  missing database (both tried by hand). The ECO is written to stop on a report line
  that it does not parse, which was not tried.
* A lone line under the minimum area gets a patch to the layer's area. The second
  round put ``liberal_ctrl_word`` straight up from its kept V1 via, whose M2
  enclosure then stood alone (504 of 666 nm2); the route session had held it as a
  fixed pin.

ECO rounds
----------

====================  =======================================================  ==========
Round                 New markers on routed nets                               Keep-outs
====================  =======================================================  ==========
liberal 1             M2 corner (liberal_ctrl_word), M3 corner                 0
                      (liberal_wdata_n_0)
liberal 2             M3 corner moved to 191.682 um; minimum area on           2
                      liberal_ctrl_word, patched, then 1
liberal 3             minimum area on liberal_ctrl_word, patched, then 0       3
A1 1                  3 M3 corners (reopen_state_next twice, net5290)          0
A1 2                  0                                                        3
====================  =======================================================  ==========

The liberal ECO took 67 minutes (r17: about 30), most of it in its three access and
route sessions; A1's took 29. Spare use and slack equal r17's::

    liberal  14 spare gates + 1 flop, 39 nets, 1,375.7 um and 1,410 vias after (r17: 1,376.3, 1,420)
             SS setup 5.8 ps  hold 11.2 ps, loop 62.4 ps, changed endpoints +27.0 ps
    A1       5 spare gates more, 16 nets, 173.1 um and 352 vias after (r17: 173.4, 354)
             SS setup 5.8 ps  hold 11.2 ps, loop 62.4 ps, changed logic +228.3 ps

Sign-off
--------

::

    A0       SIGNOFF PASS autoharp_nat: 28 passed     own checks: 10 passed, 0 failed
    liberal  SIGNOFF FAIL autoharp_nat_liberal: 27 passed; failed: routing, drc
             fail pending/*: nothing fails under the pending row
             autoharp_nat_liberal:routing: remove the row   (drc alike)

Every other check of the liberal build passed, ``frozen`` among them (9 of 9 items with
r17's except list of 18 nets). ``routing`` and ``drc`` found no marker and failed only
because ``signoff/pending`` still listed the markers (commit 8439b62 removes the four
rows).

Run r18b
--------

Commit 8439b62 removed the four pending rows, and ``make signoff THREADS=12
SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` ran on the same folder. Every content stamp was
unchanged, so nothing was rebuilt. A0's sign-off and the own checks of all three
builds finished. The three sign-off runs side by side ran out of memory (kernel log:
``Out of memory: Killed process ... (python3) ... anon-rss:6488524kB``), which stopped
both respin runs within their first eight minutes. Both then ran again by hand with
the make's command line at ``-j 7``, side by side::

    A0       SIGNOFF PASS autoharp_nat: 28 passed           own checks: 10 passed, 0 failed
    liberal  SIGNOFF PASS autoharp_nat_liberal: 29 passed   own checks: 8 passed, 0 failed
    A1       SIGNOFF PASS autoharp_nat_a1: 29 passed        own checks: 8 passed, 0 failed

``routing`` passed 6 of 6 items on both respins, and ``drc`` 3 of 3 (116 of 580
windows, as sign-off draws them). ``frozen`` passed with the except lists of 18 and 26
nets. The recorded figures of the respins moved by rounding only (wire length
573,608 and 573,697 um, one micron less each; A1's power 88.3046 mW).

A second draw of DRC windows on A1 (``signoff run --only drc --seed 7``, another 116
of the 580 windows) passed 3 of 3 items as well. The CI dry run (``.ci/run`` in a
clean clone with an empty home folder) passed 5 of 5 at commit f877136.

Not done in r18
---------------

* The keep-out trial ran on a scratch copy of the liberal ECO with the check still in
  the ECO's session. The first r18 make (commit 26a0d9e, check in its own session)
  was stopped in the liberal ECO's third round: its second round had left the minimum
  area marker above, which that version did not count because it names one net.
* Neither r18 nor r18b is a run from an empty build folder: A0's stages were r17's,
  and r18b's respin verdicts come from sign-off runs started by hand after the
  make's own runs were stopped by the kernel. ``v1.0`` is not tagged.
