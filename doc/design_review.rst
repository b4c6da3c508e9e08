Autoharp-NAT design review
==========================

The architecture was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case and fixed in the
architecture, and the Autoharp-NAT specification describes the design as fixed. A
second reading of the plan found four more cases, which are listed separately.
Their fixes changed the pipeline (the adjust stage, the latency of 13 and the fixed
life of result store entries).

The last column names the test or run that covers each row. A bench run is a run of
the signoff testbench selected with ``+test=NAME``. The Murphi models run with
``make model``. Whether a run has passed is recorded with the runs, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The platform model of ``fakeram_256x128`` ORs each write into the old word.
       After the key table clear every slot reads unknown, a deleted key stays valid,
       and a state change that clears a bit reads back wrong once the result has left
       the forwarding store.
     - high
     - The project models the macro itself (a write replaces the word, ``rd_out`` is
       unknown after a cycle without a read) and names that model in every
       simulation. The RTL uses ``rd_out`` only in the cycle after a read.
     - bench ``clear``, ``engine``, ``forwarding``
   * - R2
     - A generation bit cannot mark an install. It does not fit in columns 0 and 1,
       which are exactly 256 bits, columns 2 and 3 get no edge at line rate, a one-bit
       toggle aliases after two installs with no packet between them, and a stale
       forwarding entry of the index's previous connection wins after a quiet link.
     - high
     - No generation bit. The engine pins the tracker seed beside the result store
       until a packet's result supersedes it or a free edge writes it, and store
       entries live a fixed five cycles (S1).
     - ``nat_pipeline.m``, bench ``engine``
   * - R3
     - Connections are installed after their SYN has gone to the slow path, so the
       tracker never sees the originator's window scale. With scale 7 an ACK
       advertising 502 means 64,256 bytes, and the next full segment is dropped.
     - high
     - The install seed carries state SYN_SENT and the originator's end, window and
       scale. The header vector carries the window-scale option, so the responder's
       scale is learned from its SYN-ACK.
     - bench ``tracker``
   * - R4
     - Firmware reads of columns 2 and 3 find no free edge while one row carries a
       packet every two cycles, and the AHB bus would stall for the whole burst.
     - medium
     - Table accesses are engine commands that firmware starts and polls, and no AHB
       transfer waits for an SRAM. An access to columns 2 and 3 ends with BUSY after
       4096 cycles without a free edge.
     - bench ``record_read``
   * - R5
     - The first cycle after reset is not defined. The core synchronizer loses beat 0
       at the release edge and can pass a lone beat 1, and an AHB master released by
       the same HRESETn issues NONSEQ while the slave is still held.
     - medium
     - The core leaves reset on the edge that ``core_ready`` shows, and a beat 1
       without its beat 0 is discarded. ``rst_fabric_n`` is used as a synchronous
       reset, so it has no release window.
     - bench ``reset_core``, ``reset_fabric``
   * - R6
     - Local reset synchronizers alone do not let the fabric see a core reset, so it
       cannot answer ERROR. A request left pending across a short core reset is
       performed after the fabric has answered ERROR, and a retried INSERT installs
       twice.
     - medium
     - The fabric keeps a synchronized copy of the core's ready state and answers
       ERROR from it. After its reset the core takes a request only once it has seen
       the request low. Minimum reset widths are stated.
     - ``nat_handshake.m``, bench ``reset_core``
   * - R7
     - ``hdr_out_verdict`` and ``hdr_out_conn`` come from data registers without
       reset and are unknown for at least 12 cycles after reset.
     - low
     - The egress valid, first and verdict registers are reset.
     - four-state reset simulation ``scripts/xprop_reset``
   * - R8
     - A utilization of 53% cannot hold for the placeable core and the whole core at
       once. Sized on the placeable area the outline is 238 x 159 um, which cannot
       hold two macro rows of 84 um.
     - high
     - Utilization is standard cells plus macros over the core area at the
       floorplan, as the floorplan tool and sign-off count it. The placeable density
       is recorded beside it.
     - floorplan check ``scripts/check_floorplan.tcl``
   * - R9
     - Hold buffers on the SRAM inputs (50 ps of hold, up to about five buffers on
       each of 16 x 138 inputs), hold buffers on flops, spare cells and the clock
       tree add 8,800 to 14,200 cells after synthesis, far more than one way of about
       2,000.
     - medium
     - The size estimate counts placed cells. The SRAM clock pins join the register
       tree, and the two macros of a pair share their address and write-data nets.
       ``NUM_WAYS`` is set after the first placement.
     - cell counts of the first synthesis and placement in runs/
   * - R10
     - M6 and M8 both run horizontally, so the grid as planned has no via between
       them, and M1 to M6 have no path to the M9 supply pins.
     - medium
     - Sparse vertical M7 straps join M6 to M8.
     - signoff grid and ir checks on the first routed run
   * - R11
     - A 12 um spine is below the 14 um width under which rows get no taps. It would
       be blocked except where it crosses the corridor, leaving no room for the way
       merge or the clock root.
     - low
     - The spine is 14 um, and the outline follows from utilization.
     - floorplan check ``scripts/check_floorplan.tcl``
   * - R12
     - The SRAM read, bank mux, 104-bit compare and wire to the spine take about
       850 ps at SS with RVT cells (an estimate), over the 833 ps period.
     - medium
     - The compare has its own cycle (cycle 4). The latency is 13 cycles, three under
       the bound.
     - placed timing report in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A packet at *t* + 5 reads the row on the edge of the write-back of a packet at
       *t* of the same connection, and the read wins. If the forwarding entry expires
       when its write reaches the SRAM (*t* + 11), the reader's T1 in *t* + 13 finds
       neither the entry nor the new record, and the update is lost.
     - high
     - Store entries live a fixed five cycles (*t* + 10 to *t* + 14), three cycles
       past the latest landing edge, and the store has three entries.
     - bench ``forwarding``, ``nat_pipeline.m``
   * - S2
     - Checks III and IV compare the acknowledgement with the receiver's window
       fields before the receiver's sequence delta is removed. On a connection with a
       payload edit every ACK is off by the delta, so good segments are dropped and
       bad ones can pass.
     - high
     - An adjust stage in cycle 7 computes ``ack_o = ack - delta[r]`` and the
       segment end ahead of the tracker, so every window stays in its sender's
       original numbering. The latency goes from 12 to 13.
     - bench ``deltas``
   * - S3
     - An engine access to columns 2 and 3 waits for an edge that no packet uses, and
       at line rate on one row none comes. An install that writes its seed there
       waits forever, and firmware polls a command that never ends.
     - medium
     - INSERT does not wait for the tracker columns, because the seed is pinned. A
       record read waits at most 4096 cycles for a free edge and then ends with BUSY,
       and an INSERT that finds the previous seed still pending does the same, with
       the tables unchanged.
     - bench ``record_read``
   * - S4
     - The core leaves reset on an edge that depends on where ``rst_core_n`` rises
       relative to ``clk_core``. The parser cannot tell it from the pin, so a header
       sent just after the rise can lose beat 0 and leave a lone beat 1.
     - medium
     - ``core_ready`` is driven by the synchronizer's second stage and rises on the
       release edge. A header is accepted in a cycle with
       ``core_ready`` high, and a lone beat 1 is discarded.
     - bench ``reset_core``

Review of the grid change and the respin
----------------------------------------

After the first routed layout (r11: 3.12% drop on VDD, 109 V1.S.3 markers and a tracker
loop margin of 113 ps), the changed power grid and the A1 respin plan were reviewed once
more against the requirements and the plan, with the r11 figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13
     - The liberal-mode flop is a spare scan flop and has no reset pin. On a gated leaf
       beside the control decode, a write while the gate is closed is lost, and the
       bit stays unknown through reset, so the verdict and the read-back are unknown
       too. The respin may not move the flop's clock pin.
     - high
     - The spare flops of the control and tracker clusters are clocked from ungated
       leaves that run during reset. The liberal bit is cleared through D from the
       synchronized core reset, and the clear counts within the change's 30 gates.
     - ``scripts/clock_report.tcl`` item ``spare_leaves``; A1 four-state reset
       simulation; A1 bench run that writes the bit with the control registers'
       gate closed
   * - R14
     - Both respin changes edit the tracker's verdict. Applied TIME_WAIT first, the
       liberal change finds neither its patch context nor its nets on plain A0, so a
       rejected TIME_WAIT change would force the liberal change to be redone, proved
       and signed off again.
     - high
     - The liberal change is applied first and the TIME_WAIT change last. A0 with the
       liberal change alone is a build of its own with its own equivalence proof and
       sign-off.
     - make target of the liberal-only build, its ``equiv`` and sign-off runs
   * - R15
     - A dropped out-of-window packet commits no state. If a liberal packet only
       changes the verdict, a forwarded out-of-window RST closes both endpoints while
       the tracker stays ESTABLISHED. If it commits, the liberal term joins the
       TIME_WAIT term inside the loop, whose 120 ps reserve was sized for one term.
     - medium
     - The interface specification states what a liberal packet commits. The loop
       reserve of A0 is set from trial runs of both ECO scripts on an earlier routed
       database.
     - bench runs of liberal mode with out-of-window data and RST; loop slack after
       the trial ECOs
   * - R16
     - The drop peak of r11 lies over the north record pair at (214.2, 132.6) um,
       where the macros draw through M7 at a 21.6 um pitch, M6 and M5 into their M4
       pins. M2 rails carry none of that current, so they alone leave this node near
       its r11 figure.
     - medium
     - The drop is budgeted by layer from the sign-off voltage maps, and the straps
       over the macro pairs are strengthened where the map shows it.
     - sign-off ``ir`` with the breakdown in the run record, before and after
   * - R17
     - A 0.27 um row holds 7.5 M2 tracks, so every second rail lies between two tracks
       and blocks both. The rails take one M2 track in five, not one in seven.
     - low
     - The M2 global-route adjustment is derived from the blockage that the grid
       makes.
     - global-route congestion report of the first run with the new grid

Review of the compact derivative
--------------------------------

The plan of the compact derivative was reviewed against the requirements, A0's
floorplan and the figures of release run r19. The last column names the test or run
that covers each finding and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - The floorplan check held every build to 53 +- 1% utilization and an aspect
       of 1.5 +- 0.02. The derivative starts at about 62.5% and 1.27:1, so it would
       fail the check by design.
     - high
     - The derivative's outline figures are that build's own settings of the check.
       A0 keeps 53% and 1.5:1.
     - floorplan check on A0 (``make check-floorplan``) and on the derivative
       (``make check-floorplan-compact``), and its fault cases on the derivative
       (``make check-floorplan-compact-fault``), which fail on a turned macro, a moved
       pin and the derivative held to A0's targets. All pass in CI (dry run of
       1670a5e) and in run r22 (62.57% and 1.272).
   * - R19
     - Firmware needs the liberal window mode on the next stepping. Built from A0's
       netlist, the derivative would ignore a write of the liberal bit and drop
       every out-of-window packet.
     - high
     - The derivative is synthesized from the A0 RTL with the liberal-mode patch.
       The TIME_WAIT change stays out, and the spare clusters and the 120 ps loop
       reserve are kept for it.
     - the bench of the patched copy with its liberal runs, coverage and mutants,
       which pass in the derivative's sign-off in runs r22, r28 and r29, and the
       tracker loop margin of at least 120 ps (own check, 143.9 ps in r28 and r29).
       The whole sign-off passes in r28 and r29 (SIGNOFF PASS, 28 passed).
   * - R20
     - Once the derivative is part of ``make signoff``, ``make -j 2`` would start its
       layout beside A0's. A detailed route peaks near 29 GB and the ECO stage's near
       32 GB on the 47 GB machine, and a route killed for memory stops A0 and both
       respins.
     - high
     - The derivative's layout waits until the released builds have left their
       routing stages.
     - the release run r22 of ``make signoff`` from an empty build folder: the
       derivative's layout began once A1's ECO had ended, and the machine's memory
       peaked at 45.2 GB, during A0's sign-off beside the liberal ECO script, with no
       two detailed routes side by side; in release run r29 the same order peaked at
       40.2 GB.
   * - R21
     - 15% less than 56,439.9 um\ :sup:`2` is 47,973.9 um\ :sup:`2`, but the planned
       die width of 246.56 um gives 47,998 um\ :sup:`2`, and its core of 242.24 um is
       not a whole number of sites.
     - medium
     - The core is 242.082 um (4,483 sites) and the die 246.402 x 194.670 um, or
       47,967 um\ :sup:`2`. The goal is at most 47,973 um\ :sup:`2`.
     - sign-off goal ``die_area_um2`` of the derivative: 47,967 um\ :sup:`2` in run
       r22, r28 and r29, which passes.
   * - R22
     - The derivative draws A0's power from a smaller area, and wider rails would
       block M2 tracks.
     - low
     - A VDD and VSS pair of M5 straps is added beside each macro in the channels,
       the spine and the bands, with pdngen's stacks to the rails. The drop is
       budgeted by layer and estimated before detailed routing.
     - the estimate on the global-route database (``make ir-estimate``): 5.22 and
       5.90 mV without the straps, 4.20 and 4.39 mV with them (r20, r21); sign-off's
       drop of the routed database split by layer (``make ir-breakdown``, r21): rails
       2.2 and 2.7 mV where A0's were 8.5 and 8.9; sign-off in r22: 0.77% and
       0.79%.
