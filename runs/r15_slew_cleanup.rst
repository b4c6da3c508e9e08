r15: slew clean-up stage, stopped and taken out
===============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 2c5e9aa in a clean clone,
with r13's build folder as in r14. The stamps of every stage through the ECO were
unchanged, so make reused r14's database after the ECO and ran a new slew clean-up
stage (``flow/eco_slew.tcl`` of that commit) and then the final views. The run was
stopped before its sign-off, and commit 1fa22fb took the stage out again, so the chain
is r14's.

Slew clean-up
-------------

r14's sign-off found 9 pins over the 320 ps slew limit at SS. (The ECO report of r14
listed the same pins; see the r16 record.) The stage reads the parasitics that the ECO
stage extracted after writing its database, repairs slew to 20% under the limit, and
repairs setup and hold again with 5 ps margins::

    [INFO RSZ-0034] Found 46 slew violations.
    [INFO RSZ-0038] Inserted 48 buffers in 42 nets.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    ECO slew: 65 cells added, 7 resized, 0 moved, 139 nets touched

The new buffers speed up their nets, and 17 hold endpoints (ingress capture registers
behind the port-skew buffers among them) needed a buffer again. Unchanged cells were
locked around the legalization. The 139 touched nets (74 with wires) were routed in the
held-wiring session of the respin scripts (``eco/eco_route.tcl``): pin access on the
unchanged geometry, every other net held as special wiring, and the new wires copied
back.

The held route converged to zero violations in 15 min 23 s at a peak of 14.0 GB (pin
access 4 min 50 s in its own session)::

    iteration   violations   elapsed
    0           345          8.1 min
    1            19          6.9 min
    2, 3          3, 0       0.4 min
    ECO: router 139 nets, wire 5347.5 um and 2480 vias before, 3880.0 um and 3260 vias after,
         0 violations, 0 unrouted

Result
------

The stage's own extraction of its database::

    SS  setup   -35.4 ps  hold    18.9 ps     (loop margin in the constraints)
    FF  setup   190.1 ps  hold     4.7 ps
    place6738/A    320.00  493.81  -173.81 (VIOLATED)
    _63305_/A      320.00  493.74  -173.74 (VIOLATED)
    wire14982/Y    320.00  489.07  -169.07 (VIOLATED)
    _53068_/B      320.00  332.49   -12.49 (VIOLATED)   (and three more pins of that net)

The repair made slew worse. ``repair_design`` split the long nets with repeaters placed
at the driver's end and sized from the hold-buffer class: ``wire14982`` (HB1xp67) stands
at x = 116.5 um and drives 128 um of wire to ``place6738`` and ``_63305_`` at x = 244.8 um,
and ``wire14968`` (HB1xp67) stands at x = 225.4 um with its four loads near x = 143 um.
On a routed database the repair reads the nets' parasitics from the SPEF and has no
route of its own to place repeaters along, so it put them at the driver. The stage was
stopped and reverted; the sign-off of r14 stands.

A slew fix has to come before detailed routing: ``repair_design`` at global route with
the margin that r14 measured between the flow's and sign-off's slew (up to 8% at SS),
and the hold-buffer cells kept out of the slew repair. That needs a new detailed route
(about 80 min) and was not run in this session.
