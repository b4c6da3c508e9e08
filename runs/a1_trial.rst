A1 trial: liberal and A1 layouts on the r13 routed database
===========================================================

Both respin scripts ran end to end at commit 7e6571b with four threads::

    make liberal-layout a1-layout THREADS=4 A0_DIR=... LIBERAL_DIR=... A1_DIR=...
    make liberal-equiv a1-equiv a1-equiv-fault THREADS=1 A0_DIR=... LIBERAL_DIR=... A1_DIR=...
    make xor-base xor-base-fault RESPIN=liberal (then RESPIN=a1) THREADS=4 A0_DIR=...
    BUILD_DIR=... scripts/loop_margin.tcl

The database after the timing ECO had not been written when the trial started, so A0
is r13's routed database (``6_route.odb``) with its final views and GDS made by
``flow/finish.tcl`` and ``scripts/stream_gds.py`` in a folder of its own. It holds the
same spare cells and base layers as the timing ECO's result, which adds about 20
buffers. Every figure below must be taken again on that database.

ECO route
---------

The previous trial stopped with FLW-0090 (the ECO route wrote no wires) for three
reasons. The route script set the routing layers before it read the database, so
both sessions stopped at once. The parent dropped their errors, and the log of an
earlier single-session run, which ends "wrote the wires of 32 nets", still stood in
the reports folder beside them. Read from the database, the route session then
stopped in the detailed router::

    [INFO DRT-0157] Number of guides:     576814
    [ERROR DRT-0222] Pin _44887_/Y is not visited by any guide

A0's guides of every net are stored in the database and were read beside the new
ones. With them cleared, 612 guides were read and the route converged. The liberal
change also leaves one touched net with its driver alone (``_09624_``, the AOI21 that
loaded ``bus_rdata[2]`` before the OAI21 took its place), which the route script
counted as missing. Such a net is now left unrouted. The parent now removes old
session logs and stops with the session's error lines when a session fails.

==========================================  ====================  ====================
Change                                      liberal window mode   TIME_WAIT reopen
==========================================  ====================  ====================
Spare gates used (budget 30)                12                    5
Spare flops used                            1                     0
Nets touched (with wires in A0)             36 (24)               16 (11)
Nets routed                                 35, one left alone    16
Router violations by pass                   72, 2, 1, 0           21, 0
Wire before / after (um)                    636.6 / 1,108.5       84.5 / 158.5
Vias before / after                         693 / 1,315           218 / 345
Access session (elapsed, peak)              7 min 18 s, 2.2 GB    11 min 16 s, 2.2 GB
Route session (elapsed, peak)               10 min 31 s, 7.7 GB   1 min 25 s, 4.5 GB
Cells added, moved, resized or removed      0                     0
==========================================  ====================  ====================

The liberal change used ``spare_ctrl_flop_2`` (SDFHx1, the mode bit), the gates
``spare_ctrl_gate_34``, ``_10`` and ``spare_square_6_5_0_gate_2`` (AND2x2),
``spare_ctrl_gate_16`` (AOI21x1), ``spare_ctrl_gate_0`` and ``_12`` (NOR2x1),
``spare_square_6_5_0_gate_1`` (NOR3x1), ``spare_square_6_5_0_gate_3`` (NAND2x1),
``spare_square_6_4_0_gate_0`` and ``spare_square_9_3_2_gate_1`` (OAI21x1), and
``spare_ctrl_gate_7`` and ``spare_square_9_3_2_gate_3`` (BUFx2, carrying the bit
108 um to the window check). The TIME_WAIT change used ``spare_tracker_gate_33``
(NAND3x1), ``_34`` (NOR3x1), ``_24`` (NAND2x1), ``_23`` (AND2x2) and ``_15``
(AO21x1).

The nets rerouted by the liberal change are ``_03702_``, ``_03764_``, ``_09215_``,
``_09624_``, ``_21840_``, ``_22667_``, ``_27497_``, ``_27501_``, ``_27502_``,
``_36652_``, ``_36653_``, ``liberal_ctrl_word``, ``liberal_held``,
``liberal_mode_n_0``, ``liberal_mode_n_1``, ``liberal_next``, ``liberal_rdata``,
``liberal_read``, ``liberal_read_n``, ``liberal_write_low``, ``net4932``,
``net6171``, ``net6194``, ``net6220``, ``net7231``, ``rdata2_hold``,
``spare_ctrl_flop_2_QN``, ``spare_ctrl_low_0`` to ``_2`` and ``_4``,
``spare_square_6_4_0_low_0``, ``spare_square_6_5_0_low_0``,
``spare_square_9_3_2_low_0``, ``window_fail_tcp`` and ``window_pass``. Those of the
TIME_WAIT change are ``_09514_``, ``_09515_``, ``_18140_``, ``_18149_``,
``_18164_``, ``_18181_``, ``net5721``, ``net7462``, ``reopen_action``, ``reopen_n``,
``reopen_state``, ``reopen_state_n``, ``reopen_state_next`` and
``spare_tracker_low_2`` to ``_4``.

Slack
-----

``scripts/loop_margin.tcl`` on each build's final views, at SS with the plain
constraints (margin 120 ps):

=========  ==================  =================================  =======
Build      Loop slack (ps)     Endpoint                           Verdict
=========  ==================  =================================  =======
A0         113.2               ``u_tracker.t2_checks[1]_reg/D``   FAIL
liberal    62.8                ``store_data[161]_reg/D``          FAIL
A1         62.8                ``store_data[161]_reg/D``          FAIL
=========  ==================  =================================  =======

The liberal change costs the loop 50.4 ps. Its worst path starts at the mode bit,
``spare_ctrl_flop_2`` (QN 93 ps), crosses the two spare buffers (126 ps for the
108 um) and enters the tracker at the OAI21 that passes the window check. The
TIME_WAIT change costs the loop nothing, and its state step paths went from 274.4 to
234.3 ps. Worst setup at SS stayed at -35.9 ps, and worst hold at FF went from -7.8
to -8.6 ps. A0 itself already misses the loop margin by 6.8 ps on this database.

Base layers
-----------

===========================  =====================  =====================
XOR through M1 against A0    liberal                A1
===========================  =====================  =====================
Layers other than M1 (17)    no difference          no difference
M1 19/0                      56 (0.0100 um2)        90 (0.0156 um2)
===========================  =====================  =====================

The differences are the M1 enclosures of V1 vias, which stick out of the pin shapes
by up to 11 nm. The fault case moved ``hold12816`` (HB4xp67) by one site and failed
on 13 layers inside that cell only, as it should.

Taking the access points from the unchanged geometry did not keep A0's vias. The
points found are A0's, but the detailed router enters a pin at any access point of
its class (the preferred one at cost 0, the others at cost 1), and A0's own route
had used other points than the preferred ones. In the liberal route 87 V1 vias
stand where A0 has none and 74 of A0's are gone, most of them moved by 9 nm along
the same pin. One of the gone ones, on ``_44887_/Y``, belongs to the net that is left
unrouted and cannot stay.

Of these 161 positions, 114 lie on pins whose connection did not change, and 47 on
changed pins. The unchanged ones sit on touched nets with many pins, such as the tie
nets of the spare groups and the core reset ``net6171``, which lose all their wires
for a single load gained or lost. Keeping A0's wire of such a net, less the branch to
a pin that left it, and routing only the new branches would leave only the vias of
the changed pins to hold.

Holding each touched pin to its A0 via was tried and is not in the scripts. With the
preferred point of each touched pin moved onto its A0 via (120 pins, 51 more sharing a
point of their class with another touched pin), the router stopped after its first
pass with DRT-0206 on ``_50760_/Y`` (net ``_27502_``). Closing the other points of
the pin as well failed the same way, once on ``net4932``. The class lists of a pin
are not reachable from Tcl, and the points of all classes of a pin are stored in one
run, so the points of a single class cannot be picked out there.

Equivalence
-----------

=================================  ==========================  ========
Check                              Next states and outputs     Verdict
=================================  ==========================  ========
liberal netlist, patched RTL       11,281 proved               PASS
A1 netlist, patched RTL            11,281 proved               PASS
A1 netlist, A0 RTL (fault case)    226 of 11,280 unproven      PASS
=================================  ==========================  ========

Open
----

* The base layer XOR fails on M1 for both builds.
* The loop margin fails on all three builds, and the liberal change takes 50.4 ps of it.
* Every figure is from r13's routed database, not from the database after the timing
  ECO.
