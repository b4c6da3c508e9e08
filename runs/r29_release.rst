r29: release run at 4bc22e1; release 1.1
=========================================

Run r29 is one ``make signoff THREADS=12 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` at
commit 4bc22e1, in a clean clone with an empty build folder, from 22:17:24 to 02:14:50
(UTC, 3 h 57 min), exit code 0. Against the flow of r26 and r28 (10b55b9), the inputs of
the layout stages differ only in two comments: the written reason of the ``rst_core_n``
bound in the ``func`` constraints and that of the keep mark on the asynchronous flops in
the synthesis script, which now name the two reset synchronizer flops. Every other input
that changed since 10b55b9 is documentation (interface, specification, integration
notes, review table, and the interface hunks of both ECO patches); the patched RTL,
model and bench of the liberal build and A1 are byte for byte those of 10b55b9.

Stage times
-----------

==================================  ==========  ==============================================
Stage                               Finished    Figures
==================================  ==========  ==============================================
A0 synthesis, floorplan, grid       22:20
A0 placement, clock tree            22:30
A0 global route                     22:43
A0 detailed route                   23:08       0 violations, 23 min 51 s, peak 28.1 GB
A0 ECO stage                        23:35       42 added, 34 resized, 211 nets, as r19;
                                                route 21 min 49 s, peak 32.7 GB
A0 final views, GDS                 23:37
A0 ``signoff run``                  23:57       SIGNOFF PASS, 28 passed; own checks 10 of 10
liberal ECO, final views, GDS       00:15       39 nets, 3 rounds, 0 new markers
liberal ``signoff run``             00:35       SIGNOFF PASS, 29 passed; own checks 8 of 8
A1 ECO, final views, GDS            00:32
A1 ``signoff run``                  00:59       SIGNOFF PASS, 29 passed; own checks 8 of 8
derivative synthesis                22:18       beside A0's stages
derivative floorplan, grid          00:36       started once A1's ECO had ended
derivative placement, clock tree    00:55
derivative global route             01:05
derivative detailed route           01:30       0 violations, 22 min 37 s, peak 25.4 GB
derivative ECO stage                01:51       10 added, 157 resized (120 in Vt only),
                                                123 nets; route 15 min 45 s, peak 27.5 GB
derivative ``signoff run``          02:05       SIGNOFF PASS, 28 passed
derivative own checks, fault cases  02:15       10 of 10; both floorplan fault cases fail
                                                as they must
==================================  ==========  ==============================================

The machine's memory, sampled every 10 s (1,424 samples), peaked at 40,237 MB of 47 GB
at 23:52:00, while A0's sign-off ran beside the liberal ECO script.

Figures before and after
------------------------

``--record`` left ``runs/signoff.csv`` byte for byte unchanged for all four builds, so
every recorded figure (setup and hold slack, power, wire length, cell and die area,
endpoints, exceptions, synthesized cells, bench latency and rate) equals the one before
this run: r19's (afff93f) for A0, the liberal build and A1, and r28's (10b55b9) for the
derivative. Read from each build's ``report.json``:

===========================  ======================  ======================
Figure                       A0 (r19, r29)           derivative (r28, r29)
===========================  ======================  ======================
setup SS / TT / FF, func     +5.766 / +148.6 /       +20.013 / +167.8 /
                             +204.5 ps               +230.3 ps
setup SS, scan_shift         +26.4 ps                +20.0 ps
hold SS / TT / FF            +11.2 / +11.0 /         +16.7 / +12.0 /
                             +1.018 ps               +5.488 ps
clock-pin slew at TT         58.4 ps                 46.4 ps
port skew                    38.2 ps                 31.5 ps
static drop (worst rail)     1.94% (13.59 mV)        0.80% (5.58 mV)
wire                         572,875 um              566,230 um
placed cells (final)         52,796                  53,313
router violations, DRC       0, 0                    0, 0
power at TT                  88.3 mW                 88.5 mW
lines, branches              99.4%, 99.3%            99.4%, 99.3%
mutants, control mutants     93.3%, 100%             93.3%, 100%
===========================  ======================  ======================

The mutant draw of this run leaves two survivors in each build, the clock gate's test
enable and the engine's post-write counter in reset, both listed in the README; r28's
derivative run read 96.7%.

Layouts
-------

The final layouts of the runs before this one (r26, r28) were lost with the earlier
build machine, so they were not compared file by file. What was compared:

- Synthesis: A0's and the derivative's ``1_synth.v`` from ``make synth`` and
  ``make compact-synth`` at the previous commit e93b5c7, in a clone of their own, are
  byte for byte r29's (SHA-256 of A0's e57d9347...).
- Pictures: ``scripts/layout_image.py`` on r29's final DEF files draws A0's picture
  byte for byte equal to ``doc/images/autoharp_nat_final.png`` (drawn from r19) and the
  derivative's equal to ``doc/images/autoharp_nat_compact_final.png`` (drawn from r28).
- The sign-off figures above, to the last recorded digit.

For a later comparison, the SHA-256 of each final DEF of r29 begins with:
A0 d697e1fb8e5db63c, liberal cd92ea7011e8f193, A1 358d7fc152b8aa85, derivative
ed57c4211055b298. A0's DEF has 2,016,511 lines.

Record check
------------

In a run with ``--record`` the ``record`` check is not applicable. After the make, one
plain ``signoff run`` of each build's configuration on r29's build folders, with its own
``--out``, judged the record check against the committed ``runs/signoff.csv``:

==========  ===========  ===========================================  ===================
Build       Run (UTC)    Verdict                                      ``record``
==========  ===========  ===========================================  ===================
A0          02:22-02:35  SIGNOFF PASS, 29 passed                      17 of 17 items pass
derivative  02:35-02:44  SIGNOFF PASS, 29 passed                      17 of 17 items pass
liberal     02:44-02:56  SIGNOFF PASS, 30 passed                      17 of 17 items pass
A1          02:56-03:08  SIGNOFF PASS, 30 passed                      17 of 17 items pass
==========  ===========  ===========================================  ===================

Each run passed every check that the ``--record`` run passed, and ``record`` on top.
The commands were ``signoff run signoff/CONFIG.toml -j 12 --out
build/signoff_rec/CONFIG`` in the run's clone, one after another; CI's dry run
(``.ci/run`` at 4bc22e1, empty HOME, 8 of 8 passed in 19 min 1 s) ran beside the first
two.
