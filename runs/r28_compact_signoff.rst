r28: the derivative signed off, ECO repair by sizing only
=========================================================

Run r28 is the derivative's ECO stage and everything after it at commit 10b55b9, in a
clean clone whose build folder started as a copy of release run r26's derivative:
``make compact-gds THREADS=12`` (10:33 to 10:54 UTC) redid the ECO stage, final views
and GDS only, since no earlier stage's inputs had changed, and ``make signoff-compact
THREADS=12 SIGNOFF_ARGS=--record`` then ran the whole sign-off, the hand-off views, the
spare map, the own checks and the floorplan fault cases. Synthesis through detailed
route are r26's, made by ``make signoff`` from an empty build folder at 61207f3.

::

    ECO: 8864 registers held in the setup repair
    ECO: 393 nets of more than 32 loads held with 393 drivers in the setup repair
    [INFO RSZ-0051] Resized 178 instances: 42 up, 0 up match, 0 down, 136 VT
    ECO: 120 cells changed in Vt only keep their place and wires
    ECO: 10 cells added, 157 resized, 0 moved, 123 nets routed again; detailed route runs: 1, nets routed in all: 123
    after ECO        SS  setup    20.0 ps  tns       0.0 ps  hold    16.7 ps  hold tns       0.0 ps
    after ECO        FF  setup   222.0 ps  tns       0.0 ps  hold     5.5 ps  hold tns       0.0 ps
    SIGNOFF PASS autoharp_nat_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed

The repair cloned nothing and estimated +25.1 ps; the route lost 5.1 ps of it. The ECO's
detailed route took 14 min 29 s at 12 threads, peak 27.9 GB, to 0 violations.

Sign-off figures
----------------

==========================  ==============================================================
Item                        r28
==========================  ==============================================================
die, core                   246.402 x 194.670 um (47,967 um2), core 242.082 x 190.350 um
setup, func SS / TT / FF    +20.0 / +167.8 / +230.3 ps
setup, scan_shift           +20.0 / +243.0 / +356.1 ps
hold, both modes            +16.7 / +12.0 / +5.5 ps (SS / TT / FF)
loop margin (own check)     143.9 ps at SS into u_tracker.t2_checks[7]_reg/D
static drop                 VDD 0.77% (5.42 mV), VSS 0.80% (5.58 mV)
worst slew                  291.5 ps at SS on _67918_/B, 28.5 ps to spare
clock-pin slew              46.4 ps at TT (limit 60); port skew 31.5 ps (limit 41.7)
routing, DRC                0 router violations, 566,230 um of wire; 0 DRC markers beyond
                            the 58,556 of rules that stock blocks break too
cells                       46,115 placed, 53,313 final, 7,718.5 um2, utilization 66.1%
spares                      1,158 (114 flops), 2.51%; no 25 um square short
SLVT                        0.23% of cells (own check on the placed database)
power                       88.5 mW at TT
coverage, mutants           99.4% of lines, 99.3% of branches; 96.7% and 100% of mutants
==========================  ==============================================================

A0's ECO stage at the same commit
---------------------------------

The new ECO settings default to A0's behaviour. A0's ECO stage, final views and GDS were
run again at 10b55b9 on r26's routed A0 (``make gds THREADS=12``, 11:06 to 11:28), and
``scripts/compare_final.py`` against r26's A0 reads::

    DEF: 2016510 and 2016510 lines, equal
    GDS: 43 and 43 layers, 31049712 shapes in the first, 0 layers different
    compare_final: the layouts are equal

The liberal build and A1 start from A0's final database and their scripts did not
change, so they were not run again. One ``make signoff`` of all four builds from an
empty build folder at 10b55b9 has not been run.
