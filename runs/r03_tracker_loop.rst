r03: tracker loop restructure
=============================

The placed tracker loop had almost no margin in r02, while the respin needs
120 ps there. This run compares the old and the restructured tracker through
placement (``make place BUILD_DIR=build/trk``, 4 threads), with an OpenSTA
script that reports the loop paths separately. Clocks are ideal.

Cause
-----

In r02 the newest-match select and the direction bit of T1 each drove the
222-bit forwarding mux and about 400 loads of the window checks. Placement built
a buffer tree of about 250 ps on each, ahead of the 32-bit compares. The window
term ``max(win, 1)`` was formed with a 32-bit OR chain, and checks II and IV were
synthesized as two adders in series.

Fix
---

T1 computes every check for both candidates, the result register and the
pre-selected older entry, and T2 picks one. The select and the direction bit are
replicated in 6 and 25 flops that synthesis keeps apart. The zero-window flag is
registered in cycle 7, so ``max(win, 1)`` is one OR on bit 0, and the
three-operand checks use one carry-save stage and one adder.

============================================  ========  ========
Path, slack at SS (ps)                        Before    After
============================================  ========  ========
whole design                                  +3.1      +8.3
T1, result register to T2                     +70.1     +81.9
T1, any start to T2                           +12.2     +53.6
T2 to the result register                     +3.1      +9.8
next-state endpoints                          +204.7    +299.5
synthesized cells                             40,865    42,467
============================================  ========  ========

The "after" run also had spare cells and scan stitching, which the "before" run
did not, so the placed cell counts are not comparable.

What is left
------------

The loop now binds in T2, from the registered reopen decision through about
600 ps of select logic to the result store. Paths with positive slack lost 130
to 150 ps between synthesis and placement, because the place stage repairs only
negative slack. From commit e1788dd the flow's repair therefore sees the loop
endpoints (``u_tracker.t2_*`` and the result store) with 120 ps more setup
uncertainty than the constraints, so that repair works them to the margin. Sign-off
reads the constraints unchanged. The bench passed on the new tracker, and a
random comparison against the old one ran 400,000 cycles per mode without a
difference. No formal equivalence proof between the two was run.
