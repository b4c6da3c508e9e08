A1 trial: liberal and A1 layouts on the final A0 database
=========================================================

Both respins now start from A0's final database, which is r13's build after the
timing ECO (``7_final.odb`` with its GDS, netlist and synthesis netlist). A copy of
those files serves as ``A0_DIR``, so that no respin target can write into A0's build.
The kept-wire builds ran at commit 81bf17d, and the builds with placed vias (see below)
at commit e29b284, with at most four threads::

    make liberal-layout a1-layout THREADS=3 A0_DIR=... LIBERAL_DIR=... A1_DIR=...
    make xor-base RESPIN=liberal THREADS=3 A0_DIR=...
    scripts/eco_equiv.py --ignore-output scan_out --work ... 1_synth.v 7_final.v
    BUILD_DIR=... scripts/loop_margin.tcl
    make spare-map-respin RESPIN=liberal
    make xor-base RESPIN=a1 THREADS=2 A0_DIR=... A1_DIR=...
    make a1-equiv a1-equiv-fault THREADS=1 A0_DIR=... A1_DIR=...
    make spare-map-respin RESPIN=a1

Three liberal builds were made. The first routes every touched net whole, as the ECO
route did on r13's routed database. The second keeps A0's wires as described below.
The third keeps them too and places the V1 via of every new pin itself. The A1 build
with kept wires stopped at one M2 short in its ECO route, and only the build with
placed vias has XOR, slack and equivalence figures.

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

=====================================  ====================  ====================  ====================  ====================
Liberal window mode ECO                r13 (whole nets)      final A0, whole nets  final A0, kept wires  kept, placed vias
=====================================  ====================  ====================  ====================  ====================
Nets touched (with wires in A0)        36 (24)               36 (24)               36 (24)               36 (24)
Nets routed whole                      35                    35                    2                     0
Nets held as kept, not routed          0                     0                     4                     4
Nets routed to anchors                 0                     0                     30                    32
Router violations by pass              72, 2, 1, 0           77, 2, 0              62, 2, 0              74, 2, 0
V1 positions on M1 new / gone          87 / 74               88 / 75               12 / 0                13 / 1
Wire after (um), vias after            1,108.5, 1,315        1,112.7, 1,341        1,330.3, 1,321        1,331.0, 1,335
Route session peak memory              7.7 GB                7.5 GB                6.1 GB                7.4 GB
=====================================  ====================  ====================  ====================  ====================

The wire before the liberal change was 636.6 um with 693 vias in every case. The kept-wire
builds carry about 218 um more wire than the whole-net build, which has not been broken
down by net.

Vias on new pins
----------------

The five M1 differences of the kept-wire build came from pin access, which put the new
V1 vias of five spare gate outputs on the edge of a pin shape. A ``VIA12`` enclosure on
M1 is 18 nm wide and 22 nm high, so it fits inside an ASAP7 pin only on a vertical
strip, centred on the strip and at least 11 nm from its ends. On ``spare_ctrl_gate_7``
the router took (165.141, 105.885), on the top edge of the output's lower bar, which is
18 nm high, so that 11 nm of the enclosure lay above the pin. On ``spare_ctrl_gate_10``
the via centre lay on the left edge of the strip. The other seven new vias happened to
lie on a strip centre.

The route session now places the V1 via of every new pin that has only M1 shapes, and
keeps it as it keeps an inherited via: the M1 enclosure and the cut go to the held net
of the kept pins, and the M2 enclosure becomes an anchor. The via stands on an M2 track
at the centre of a strip, with its whole M1 enclosure inside the pin. Its M2 enclosure
and cut must keep the spacing of M2 and V1 from every shape near the cell: wires of
untouched nets, rails, kept parts and inherited vias of touched nets, and the cells' own
M2 and V1 shapes. M2 is taken as 18 nm side by side, 40 nm end to end and 20 nm corner
to corner. Of the clear points, the track with the fewest anchors within 0.3 um wins,
then the point nearest the net's other cells. The D, SI and SE pins of the scan flops
have M2 shapes of their own and are entered on M2, so they are left to pin access.

A first version placed vias on the flops' D pins too, and took neither the cells' M2
shapes nor the other anchors into account. Its route stopped at two M2 shorts, and its
fourth pass reached 8.6 GB before it was stopped. A run of its first two passes
reported three shorts: the via on ``spare_ctrl_flop_2/D`` on the flop's own M2
obstruction, the one on ``bus_rdata[2]_reg/D`` on the pin's M2 shape (which had moved to
the held net), and the one on ``spare_ctrl_gate_12/Y`` on the track by which the
inherited via of the input beside it had to leave (``_09215_``). The second version
routed to zero violations, but it moved the A0 via of ``spare_square_9_3_2_gate_1/A2``
(see the next section), whose enclosure sticks out of the pin by 7 nm, so one M1
difference of 0.0001 um2 at (246.143, 83.845) was left. Such a via now stays where it is,
and only its neighbour moves.

TIME_WAIT route
---------------

The TIME_WAIT change on top of the kept-wire liberal build kept 3 of its 16 nets as
they were, routed 12 to anchors and 1 whole, and its route stopped at one M2 short that
the router could not repair::

    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Short                1

A run of the same route session, cut short after its first passes, wrote the DRC report::

    violation type: Short
        srcs: net:_09514_ net:_18181_
        bbox = (144.5710, 82.2240) - (144.6710, 82.2420) on Layer M2

Both nets end on the AO21 spare ``spare_tracker_gate_15``, whose inputs A2 and B took
``_18181_`` (the SYN term) and ``_09514_`` (the old D of ``t2_next_state[0]_reg``). In A0
both inputs sat on the tie net ``spare_tracker_low_2``, whose M2 trunk ran along
y = 82.233 um through their V1 vias, 54 nm apart. Each input kept its A0
via as an anchor of its new net, so the M2 enclosures of A2 and B stood 26 nm apart on
one track, under the 31 nm that M2 needs end to end. Neither shape is a kept wire
segment or part of a held net. One is the anchor of ``_09514_`` on B (x = 144.571 um to
144.599 um), and the other is the new M2 wire of ``_18181_``, which on every pass left
its anchor on A2 eastwards along the track to a V2 at x = 144.657 um, across the anchor
of B. The anchor is a fixed pin, so the router could not repair the short.

The route session now drops an inherited via whose M2 enclosure comes closer to another
net's inherited via or kept wire than that spacing, on both sides, and places a new via
in the pin as above. A via whose M1 enclosure leaves its pin is kept, since moving it
would change M1. On ``spare_tracker_gate_15`` the via of A2 now stands at y = 82.161 um
and that of B at 82.197 um, and in the liberal change the one of
``spare_square_9_3_2_gate_1/A1`` moved beside the kept via of A2. The TIME_WAIT route
then converged in three passes:

=====================================  ====================  ====================
TIME_WAIT reopen ECO                   kept wires            kept, placed vias
=====================================  ====================  ====================
Nets touched (with wires before)       16 (11)               16 (11)
Nets routed whole                      1                     0
Nets held as kept, not routed          3                     3
Nets routed to anchors                 12                    13
Router violations by pass              14, 1, 1, ... 1       11, 1, 0
V1 positions on M1 new / gone          not written           7 / 2
Wire after (um), vias after            not written           173.4, 354
Route session peak memory              5.7 GB (stopped)      5.6 GB
=====================================  ====================  ====================

The wire before the change was 84.5 um with 218 vias. The seven new V1 positions are
the outputs of the five spares, and the inputs A2 and B of ``spare_tracker_gate_15``,
whose A0 vias are the two gone.

Base layers
-----------

=============================  ==================  ====================  ====================  ========================
XOR through M1 against A0      r13 liberal, A1     liberal, whole nets   liberal, kept wires   placed vias: liberal, A1
=============================  ==================  ====================  ====================  ========================
Layers other than M1 (17)      no difference       no difference         no difference         no difference
M1 19/0                        56, 90              59 (0.0102 um2)       5 (0.0009 um2)        0, 0
=============================  ==================  ====================  ====================  ========================

With kept wires, no V1 via moves on a pin whose connection did not change. The 12 new
V1 positions of the kept-wire liberal change are on the outputs of the 12 spare gates,
which had no via in A0, and five of them left the output pin shape
(``spare_ctrl_gate_7``, ``_10``, ``spare_square_6_5_0_gate_2``, ``_3`` and
``spare_square_9_3_2_gate_3``)::

    FAIL M1 19/0          5 differences, 0.0009 um2, within (165.132,83.104;245.286,133.166)

With placed vias the liberal change has 13 new V1 positions and one gone: the 12 spare
outputs and ``spare_square_9_3_2_gate_1/A1``, which moved from (246.213, 83.853) to
(246.213, 83.889) inside its pin::

    PASS M1 19/0          no difference
    PASS all 18 base layers of .../s5_liberal/7_final.gds equal .../a0real/7_final.gds

The A1 build, which carries both changes, passes as well, with its 7 new and 2 gone V1
positions of the TIME_WAIT change inside their pins::

    PASS all 18 base layers of .../s5_a1/7_final.gds equal .../a0real/7_final.gds

The fault case (``make xor-base-fault`` on the same A0 GDS) moves ``hold12816`` by
0.054 um and must fail, which it does on 13 of the 18 layers::

    PASS the check failed on the moved cell as expected, and nowhere else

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
liberal, placed vias               62.7                ``store_data[161]_reg/D``          FAIL
A1, placed vias                    62.7                ``store_data[161]_reg/D``          FAIL
=================================  ==================  =================================  =======

A0 meets the loop margin on the final database, and the liberal change costs it
62.3 ps. Its worst path is the one found on r13: the mode bit leaves
``spare_ctrl_flop_2`` at QN (93.6 ps) and crosses the spare buffers
``spare_ctrl_gate_7`` and ``spare_square_9_3_2_gate_3`` (126.9 ps for about 100 um)
to the OAI21 that passes the window check. The kept wires cost 1.3 ps more than the
whole nets, and the read-back path into ``bus_rdata[2]_reg/D`` keeps 30.3 ps where it
kept 42.5 ps. Worst setup at SS went from 6.2 to 5.7 ps, and worst hold at FF from 1.0 to
1.1 ps. The placed vias change the loop slack by 0.1 ps, and the two buffers now take
126.9 ps as before (67.8 and 59.1 ps). The TIME_WAIT change leaves the worst loop path
as it is. Its own state step paths into ``u_tracker.t2_action[0]_reg/D`` keep 228.3 ps
where they kept 274.4 ps.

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
whose QN carries the scan chain, as in A0. The build with placed vias gives the same
count.

The TIME_WAIT change adds ``spare_tracker_gate_33`` (NAND3x1), ``_34`` (NOR3x1), ``_24``
(NAND2x1), ``_23`` (AND2x2) and ``_15`` (AO21x1). The spare map of the A1 build counts 56
spare cells as used, 6 of them in the tracker (the five gates and the chain flop
``spare_tracker_flop_0``).

Equivalence
-----------

=======================================  ==========================  ========
Check                                    Next states and outputs     Verdict
=======================================  ==========================  ========
liberal, whole nets, patched RTL         11,281 proved               PASS
liberal, kept wires, patched RTL         11,281 proved               PASS
liberal, placed vias, patched RTL        11,281 proved               PASS
A1, placed vias, patched RTL             11,281 proved               PASS
A1 against A0's netlist (fault case)     226 of 11,280 unproven      PASS
=======================================  ==========================  ========

The fault case must fail, and its report ends with::

    FAIL eco_equiv .../s5_a1/7_final.v against .../a0real/1_synth.v
    PASS eco_equiv the check found the expected difference

On the signed-off A0 (r16)
--------------------------

The same scripts at commit 035fb50 ran on a copy of r16's final database, with four
threads: ``make liberal-layout a1-layout``, ``make xor-base`` for both,
``make liberal-equiv a1-equiv`` and ``make spare-map-respin`` for both.

============================  ==============================  ==============================
Figure                        liberal                         A1
============================  ==============================  ==============================
Spare cells used by the ECO   12 gates, 1 flop                5 gates more, no flop
Nets routed                   36, 0 violations                16, 0 violations
Base layers through M1        all 18 equal A0's               all 18 equal A0's
Equivalence to patched RTL    11,281 of 11,281 proved         11,281 of 11,281 proved
============================  ==============================  ==============================

``scripts/loop_margin.tcl`` reads 125.3 ps on A0 and 62.3 ps on both respins, into
``store_data[161]_reg/D``, so the liberal change takes 63.0 ps of the 120 ps reserve and
the TIME_WAIT change none. The fault cases and ``signoff run`` were not run on these
builds.

Open
----

* The loop margin fails with the liberal change, by 57.3 ps, and the TIME_WAIT change
  does not alter it.
* The clearance that the placed vias keep is the project's own reading of the M2 and
  V1 rules. The router found no violation around them, but no sign-off DRC has run on
  either respin.
* The stub left on ``_09624_`` (its A0 V1 via, M2 enclosure and patch) has not been
  through a DRC run.
* The liberal route session peaked at 7.4 GB, close to the 8 GB budgeted for a respin
  session beside a full detailed route. The first version of the placed vias reached 8.6 GB in its fourth pass.
* The A1 build was made only with kept wires and placed vias, not with whole nets.

In run r17
----------

``make signoff`` now builds and signs off both respins; their figures and sign-off
verdicts on r17's A0 are in ``r17_release.rst``. Of the points above, the loop cost
(62.9 ps of the reserve, loop slack 62.4 ps) and the XOR (no difference) stand; the
sign-off DRC and routing checks found corner-to-corner spacing markers where ECO wires
meet held A0 wires (2 in the liberal build, 5 in A1), which stay open.
