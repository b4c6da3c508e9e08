r27: the derivative's ECO stage with large nets held and Vt swaps kept in place
===============================================================================

Run r27 is a trial of the derivative's ECO stage alone, in a clean clone whose build
folder started as a copy of release run r26's derivative. ``make compact-gds
THREADS=12`` redid only the ECO stage and the stages after it, since no other stage's
inputs had changed, so the routed database is r26's (-39.7 ps at SS before the ECO).

r26's failure came from one net routed again (``runs/r26_release.rst``). Two settings
of the ECO stage, both off in A0, were added at eaf7240 and 47fa0c0:

- ``ECO_HOLD_FANOUT=32``: the drivers and wires of the 393 nets with more than 32 loads
  are held in the setup repair, so that none of them is routed again for it.
- ``ECO_KEEP_VT_WIRES=1``: a cell that changed its Vt only, with every pin and every
  obstruction on a metal or via layer in the same shapes as before, stays locked in
  place through legalization, and its nets keep their wires.

A first start (r27a, at eaf7240) found no cell changed in Vt only, since the Vt implant
layers are obstructions of each master and differ between flavours; it was stopped
during its route, and 47fa0c0 compares metal and via layers only. A check of the
comparison on the platform's masters: AND5x2, INVx1 and SDFHx1 in L, SL and R compare
equal, and BUFx10 against BUFx12f, SDFHx1 against SDFHx2, BUFx2 against BUFx3 and
HB4xp67 against BUFx4 compare different.

::

    ECO: 8864 registers held in the setup repair
    ECO: 393 nets of more than 32 loads held with 393 drivers in the setup repair
    [INFO RSZ-0051] Resized 179 instances: 42 up, 0 up match, 0 down, 137 VT
    [INFO RSZ-0049] Cloned 3 instances.
    ECO: 119 cells changed in Vt only keep their place and wires
    ECO: 13 cells added, 157 resized, 0 moved, 128 nets routed again; detailed route runs: 1, nets routed in all: 128
    after ECO        SS  setup    -1.4 ps  tns      -1.4 ps  hold    16.6 ps  hold tns       0.0 ps
    after ECO        FF  setup   222.0 ps  tns       0.0 ps  hold     5.7 ps  hold tns       0.0 ps

128 nets were routed again where r26 routed 394, in 16 min 14 s at a peak of 27.9 GB.
The repair estimated +25.1 ps as before, and one endpoint missed by 1.4 ps after the
route (the flow's extraction at SS)::

     9   36.3034   15.2721   25.8216  643.7540 v place5647/Y (BUFx10_ASAP7_75t_SL)
     7   12.9290   40.6154  179.5541  823.3082 v clone15369/Y (BUFx8_ASAP7_75t_R)
    ...
                                       -1.4146   slack (VIOLATED)    u_tracker.t1_older[154]_reg/D

The repair had cloned ``place5647`` and placed the clone ``clone15369`` beside its loads
at (224.7, 54.3) um, 128 um (Manhattan) from its driver at (152.8, 110.4) um. The new net
from the driver to the clone has no extracted parasitics in the repair's session, so the
repair counted it as free; routed, it carries about 150 ps of wire delay. No cell that
the repair resized moved by more than 1.9 um.

Commit 10b55b9 adds ``ECO_SETUP_SIZING_ONLY=1`` for the derivative: the setup repair
sizes cells and swaps their Vt, and neither buffers, clones nor removes buffers, so that
it makes no net it cannot see. The trial's sign-off was not run, since its setup
already misses.
