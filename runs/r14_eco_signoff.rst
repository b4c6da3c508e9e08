r14: the ECO stage on the routed database, and sign-off after it
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 0d080a8 (pending list of
5bcb24f) in a clean clone, with ``BUILD_DIR`` set to r13's build folder. The content
stamps of every stage through detailed routing were unchanged against that commit, so
make reused r13's routed database and ran the ECO stage, the final views, GDS, hand-off
views, the spare map, the whole ``signoff run`` and the own checks.

A second clean clone at adc56c2, whose flow through detailed routing is the same, ran
``make route`` with an empty build folder to show that the chain rebuilds r13's database
(see "Rebuild from a clean checkout" below).

Extraction and the router's patches
-----------------------------------

The first ECO trial on r13's routed database (eco.tcl of adc56c2, neighbour ring removed) routed
83 nets, and its detailed route read::

    Completing 20% with 0 violations.
    Completing 30% with 683054 violations.

``extract_parasitics`` drops the router's patches from the wires that it reads, and the
ECO session extracted the routed database before it routed. Every untouched net then
lacked its patches, so the router saw them all as violations. The ECO sessions of r11
and r13 extracted the same way before they routed, which fits r11's 665,386 violations
and r13's slow first pass, though neither was traced to it at the time. The stage now
extracts in a session of its own (``flow/eco_extract.tcl`` writes ``6_route.spef``), the
ECO session only reads that SPEF, and the database is written before the closing
extraction, as ``flow/finish.tcl`` already did.

Clock edits
-----------

r13's ``clocks`` failures had two causes, both in the tree of the gated branches:

- The ingress capture branch arrived 36 to 44 ps before the mean at SS, so 28 of its
  port registers, and one header-delay output register (``delay_data[2286]_reg``,
  -45.8 ps), lay outside the 41.7 ps bar.
- ``rec_data[378]_reg`` stood 97 um from its leaf buffer, whose net ran 23.6 fF of wire
  to it (66.1 ps of clock slew at TT). The tree's stray pass covers only the ungated
  register tree.

``flow/eco_clock.tcl`` moves every register more than 50 um from its leaf buffer to the
nearest leaf of the same branch (5 moved, 2 left where no leaf of their branch was
nearer), and puts a BUFx4f in front of the port registers of each leaf that lies more
than 33.7 ps (the bar less 8 ps) before the mean, by the late arrival at SS scaled by
the late derate (14 buffers)::

    clknet_leaf_14_u_ingress.capture_clk    11 port registers, earliest  -45.0 ps from the mean
    clknet_leaf_2_u_header_delay.g_stage[9].stage_clk   1 port registers, earliest  -47.1 ps
    Inserted 14 buffers in front of early port registers

The later capture clock cost input hold (``ingress_data[40]_reg/D`` -14.4 ps before the
hold repair), which the repair that follows took back.

Repair
------

On r13's extracted wires, with the tracker loop at 120 ps of added setup uncertainty and
a 5 ps setup and hold margin::

    routed   SS  setup  -35.9 ps  tns  -228.6 ps  hold   3.1 ps
    routed   FF  setup  218.7 ps  tns     0.0 ps  hold  -7.8 ps  hold tns  -17.0 ps
    slew     13 violations, 7 buffers in 13 nets
    setup    18 endpoints, 33 cells resized (6 up, 27 Vt), WNS -35.9 to +5.1 ps
    hold     16 endpoints, 15 buffers, WNS -14.4 to +5.2 ps
    ECO: 36 cells added, 32 resized, 0 moved, 196 nets routed again

Detailed route
--------------

The 196 nets lost their wires and the router ran once, with every other net kept
(its first three passes route only nets without wires). It converged in 1 h 16 min
at a peak of 33.6 GB, with no net reported open and no second run::

    iteration   violations   elapsed
    0           811          35.9 min
    1           112          27.2 min
    2            99           2.0 min
    3, 4          3           7.3 min
    5             0           3.9 min

The first two passes cover the whole die whatever the size of the change, which is
where the time goes, so the stage does not yet meet "minutes". Routing only the touched
nets in a session of their own, with every other net held as special wiring, took 9 to
13 minutes at 7.7 GB on the respin changes; that path is not yet used by this stage.
Extracted timing after the ECO, with the loop margin in the constraints of the session::

    after ECO   SS  setup   5.1 ps  tns  0.0 ps  hold  18.9 ps
    after ECO   FF  setup 219.1 ps  tns  0.0 ps  hold   3.1 ps

Sign-off
--------

The whole ``signoff run`` on the final views, with ``--record``::

    FAIL  electrical   11 of 13 items passed
          slew/func/SS: 9 pins over; worst _53074_/B 0.3443 ns (at most 0.32), _57224_/A1 0.3443 ns
          slew/scan_shift/SS: the same 9 pins
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lock, size, structure, bench, design, crossings, equiv, coverage, parasitics,
          corners, lvs, grid, placement, macros, power, gatesim, exceptions, constrained,
          sdc, rtl, ir, routing, drc, mutants, goals
    SIGNOFF FAIL autoharp_nat (not signed off): 27 passed; failed: electrical

==============================  ==========================  ==========================
Figure                          r13 (routed, no ECO)        r14 (after the ECO stage)
==============================  ==========================  ==========================
Setup SS / TT / FF (ps)         -35.9 / +148.2 / +204.7     +6.2 / +148.6 / +203.9
Hold SS / TT / FF (ps)          +3.1 / -1.7 / -6.1          +11.3 / +10.9 / +1.0
Port skew clk_core, SS (ps)     45.8 (29 over 41.7)         38.2 (none over)
Clock-pin slew, TT (ps)         66.1                        58.4
Slew over 320 ps at SS (pins)   21 (worst 383 ps)           9 (worst 344 ps)
Drop VDD / VSS                  1.86% / 1.94%               1.86% / 1.94%
Router violations, DRC          0, no marker                0, no marker
Placed cells, cell area         52,754, 7,672.9 um2         52,790, 7,676.6 um2
Loop margin (own check)         113.2 ps                    125.1 ps
==============================  ==========================  ==========================

Setup and hold hold in both modes at every corner, with the tightest hold at FF
(+1.0 ps, ``delay_data[1280]_reg/QN`` to ``store_data[645]_reg/SI``) and the tightest setup
at SS (+6.2 ps, ``rec_conn[8]_reg/QN`` to ``u_tracker.t1_older[165]_reg/D``). The earliest
port register is now ``ingress_data[254]_reg`` at 38.2 ps before the mean at SS.

The 9 slew misses (the four loads of one net, two register inputs behind ``wire14934`` and
two gate outputs) are the same 9 pins that the ECO report lists after its route, at the
same slew (``_53074_/B`` 344.33 ps there). An earlier version of this record said that
the flow's extraction had put them under the limit, which was wrong. The worst net was
made by the ECO's own slew repair, which put an HB1xp67 repeater beside the driver
(r16 record). The own checks all passed (10 of 10), among them the loop margin
at 125.1 ps into ``u_tracker.t2_checks[6]_reg/D`` and the scan shift simulation of all
nine chains on the final database.

Rebuild from a clean checkout
-----------------------------

The clone at adc56c2 with an empty build folder ran ``make route THREADS=8`` from
synthesis. Its netlist and the databases of the floorplan, grid, placement and tree are
byte for byte those of r13. The global route's database differs in 140 bytes of 67 MB,
and its log equals r13's line for line apart from run times, with the same slack before
and after each repair. Its detailed route was held back while the ECO's ran, because two
detailed routes (27 to 34 GB each) do not fit side by side on this machine, and ran
after r14's sign-off. It counted 11,768, 985, 426, 13 and 0 violations, as r13's did,
and its ``6_2_drt.odb`` and ``6_route.odb`` are byte for byte r13's. The chain from an empty folder to sign-off has therefore run in two parts, not in one
piece: through detailed routing in the clean clone, and from the identical routed
database to sign-off in r13's folder.
