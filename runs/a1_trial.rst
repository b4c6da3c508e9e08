A1 trial: liberal and A1 layouts on the final A0 database
=========================================================

Both respins now start from A0's final database, which is r13's build after the
timing ECO (``7_final.odb`` with its GDS, netlist and synthesis netlist). A copy of
those files serves as ``A0_DIR``, so that no respin target can write into A0's build.
The kept-wire builds ran at commit 81bf17d, with at most four threads::

    make liberal-layout a1-layout THREADS=3 A0_DIR=... LIBERAL_DIR=... A1_DIR=...
    make xor-base RESPIN=liberal THREADS=3 A0_DIR=...
    scripts/eco_equiv.py --ignore-output scan_out --work ... 1_synth.v 7_final.v
    BUILD_DIR=... scripts/loop_margin.tcl
    make spare-map-respin RESPIN=liberal

Two liberal builds were made. The first routes every touched net whole, as the ECO
route did on r13's routed database. The second keeps A0's wires as described below.
The A1 build with kept wires did not finish (see below), so it has no XOR, slack or
equivalence figures here.

Kept wires
----------

On r13's database the base XOR found 56 (liberal) and 90 (A1) M1 differences, all of
them V1 enclosures. Every touched net lost its whole wire, and the router entered the
pins again at access points of its own choice, so 114 of the 161 moved V1 positions
lay on pins whose connection had not changed. The plain liberal build on the final A0
shows the same picture: 88 V1 positions new and 75 gone, and 59 M1 differences.

The route session now reads the ECO database with A0's wires still on the touched
nets, and each net keeps what serves its remaining pins:

* The wire is taken apart into segments, vias and patches. Every V1 via on an M1 pin,
  and every segment end on an M2 pin, of a pin still on the net is a terminal. A
  branch that ends at no terminal, such as the one to a pin that left, is cut back to
  its junction.
* A pin that moved from one touched net to another keeps its A0 V1 via and the
  patches on it, and so does the last pin of a net whose loads all left
  (``_09624_``, whose AOI21 no longer drives anything).
* Where such a via lies under the kept wire of the net that the pin left, as on the
  M2 trunks of the tie nets, that wire is cut around it and falls into parts.
* A net whose kept wire is one part and which has no new pin is held as it is and
  not routed. Every other net gets one anchor port for each kept part, whose pin is
  the part above M1, and its kept pins move to a held net of their own with the M1
  shapes and cuts of the parts. The router then connects only the new pins and the
  anchors, and never enters a kept pin.

The anchors are made in the access session, so that the pin access step finds their
access points as well. Kept parts are written back one path per segment or via, after
the new wire of the net.

A first try left 11 M2 shorts that the router could not repair, and its third pass
had grown to 10 GB when it was stopped. Each short was a kept V1 via of a spare input
whose M2 enclosure lay on the tie net trunk that the input had left. Cutting the tie
nets around those vias removed all of them.

=====================================  ====================  ====================  ====================
Liberal window mode ECO                r13 (whole nets)      final A0, whole nets  final A0, kept wires
=====================================  ====================  ====================  ====================
Nets touched (with wires in A0)        36 (24)               36 (24)               36 (24)
Nets routed whole                      35                    35                    2
Nets held as kept, not routed          0                     0                     4
Nets routed to anchors                 0                     0                     30
Router violations by pass              72, 2, 1, 0           77, 2, 0              62, 2, 0
V1 positions on M1 new / gone          87 / 74               88 / 75               12 / 0
Wire after (um), vias after            1,108.5, 1,315        1,112.7, 1,341        1,330.3, 1,321
Route session peak memory              7.7 GB                7.5 GB                6.1 GB
=====================================  ====================  ====================  ====================

The TIME_WAIT change on top of the kept-wire liberal build kept 3 of its 16 nets as
they were, routed 12 to anchors and 1 whole, and its route stopped at one M2 short
that the router could not repair::

    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Short                1

It was stopped at the 16th pass. No kept part of one net touches a kept part of
another, and no anchor lies on an M2 pin of a kept pin, so the cause is still open.

The wire before the liberal change was 636.6 um with 693 vias in every case. The kept-wire
build carries 217.6 um more wire than the whole-net build, which has not been broken
down by net.

Base layers
-----------

=============================  ==================  ====================  ====================
XOR through M1 against A0      r13 liberal, A1     liberal, whole nets   liberal, kept wires
=============================  ==================  ====================  ====================
Layers other than M1 (17)      no difference       no difference         no difference
M1 19/0                        56, 90              59 (0.0102 um2)       5 (0.0009 um2)
=============================  ==================  ====================  ====================

With kept wires, no V1 via moves on a pin whose connection did not change, and none
of A0's vias is gone. The 12 new V1 positions of the liberal change are on the outputs
of the 12 spare gates, which had no via in A0. They leave five M1 differences, where the via's
M1 enclosure sticks out of the output pin shape (``spare_ctrl_gate_7``, ``_10``,
``spare_square_6_5_0_gate_2``, ``_3`` and ``spare_square_9_3_2_gate_3``)::

    FAIL M1 19/0          5 differences, 0.0009 um2, within (165.132,83.104;245.286,133.166)

Slack
-----

``scripts/loop_margin.tcl`` on each build's final views, at SS with the plain
constraints (margin 120 ps):

=================================  ==================  =================================  =======
Build                              Loop slack (ps)     Endpoint                           Verdict
=================================  ==================  =================================  =======
A0                                 125.1               ``u_tracker.t2_checks[6]_reg/D``   PASS
liberal, whole nets                64.1                ``store_data[161]_reg/D``          FAIL
liberal, kept wires                62.8                ``store_data[161]_reg/D``          FAIL
=================================  ==================  =================================  =======

A0 meets the loop margin on the final database, and the liberal change costs it
62.3 ps. Its worst path is the one found on r13: the mode bit leaves
``spare_ctrl_flop_2`` at QN (93.6 ps) and crosses the spare buffers
``spare_ctrl_gate_7`` and ``spare_square_9_3_2_gate_3`` (126.9 ps for about 100 um)
to the OAI21 that passes the window check. The kept wires cost 1.3 ps more than the
whole nets, and the read-back path into ``bus_rdata[2]_reg/D`` keeps 30.3 ps where it
kept 42.5 ps. Worst setup at SS went from 6.2 to 5.7 ps, and worst hold at FF from 1.0 to
1.1 ps.

Nearer spares were not tried. Both buffers already stand within 12.1 um of the points
that the repeat rule asks for, and the flop must stay on an ungated leaf and on a scan
chain near the CTRL write logic. A flop placed near the window check instead would
move the write and read-back logic 100 um away from the bus registers.

Spare map
---------

The liberal change took the same spares as on r13: ``spare_ctrl_flop_2`` (SDFHx1),
``spare_ctrl_gate_34`` and ``_10`` and ``spare_square_6_5_0_gate_2`` (AND2x2),
``spare_ctrl_gate_16`` (AOI21x1), ``spare_ctrl_gate_0`` and ``_12`` (NOR2x1),
``spare_square_6_5_0_gate_1`` (NOR3x1), ``spare_square_6_5_0_gate_3`` (NAND2x1),
``spare_square_6_4_0_gate_0`` and ``spare_square_9_3_2_gate_1`` (OAI21x1), and
``spare_ctrl_gate_7`` and ``spare_square_9_3_2_gate_3`` (BUFx2). The spare map of the
build lists 1,377 spare cells and counts 51 as used. The other 38 are cluster flops
whose QN carries the scan chain, as in A0.

Equivalence
-----------

=======================================  ==========================  ========
Check                                    Next states and outputs     Verdict
=======================================  ==========================  ========
liberal, whole nets, patched RTL         11,281 proved               PASS
liberal, kept wires, patched RTL         11,281 proved               PASS
=======================================  ==========================  ========

Open
----

* The base XOR still fails on M1 by the five spare gate outputs whose new V1
  enclosure leaves the pin shape. A via placed by the route session inside the pin,
  and kept like an inherited one, would remove them.
* The loop margin fails with the liberal change, by 57.2 ps.
* The stub left on ``_09624_`` (its A0 V1 via, M2 enclosure and patch) has not been
  through a DRC run.
* The A1 build has no figures on the final A0. It was not made with whole nets, and
  the kept-wire build stops at one M2 short in its ECO route.
* The XOR fault case and the A1 equivalence fault case were not run again.
