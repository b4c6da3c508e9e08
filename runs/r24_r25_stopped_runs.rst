r24 and r25: two release runs that did not finish
=================================================

Both ran on the earlier machine, with the times of its clock, and both were ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` in a clean
clone with an empty build folder. Neither decided a figure; they are recorded because
they were started as release runs.

r24, commit 43b824e
-------------------

Started at 05:45:40 (UTC) and stopped by hand at 06:11:28, during A0's detailed route.
Part 2 of trial r23 had just shown that the ECO stage with the registers held and A0's
margin of 5 ps leaves the derivative at -4.4 ps of setup at SS once routed
(``runs/r23_compact_clock_slew.rst``), so the run could not have signed the derivative
off. Every stage that had ended by then (A0's synthesis, floorplan, grid, placement,
clock tree and global route, and the derivative's synthesis) had no input changed
against r22's.

r25, commit 95564c7
-------------------

Started at 06:11:33 with the ECO's setup margin of 25 ps for the derivative. The
machine was shut down while A0's clock-tree stage ran, and the run ended with it. Its
build folder was lost, and nothing of it was read. Release run r26 repeated it at
61207f3, whose flow and sign-off configurations equal 95564c7's (the commit between them
adds a record only).
