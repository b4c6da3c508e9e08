Autoharp-NAT specification
==========================

Autoharp-NAT is the connection-tracked NAT rewrite engine of the 400G DPU. It is
one flat hard block on ASAP7 with sixteen ``fakeram_256x128`` macros and about
50,000 placed cells. The datapath runs on ``clk_core`` at 1.2 GHz and takes one
packet every two cycles (600 Mpps), which covers minimum frames at 400 Gb/s. The
AHB-Lite front end runs on ``clk_fabric`` at 500 MHz. The DPU places two copies,
one per 400GbE port.

What is seen at the ports and registers is given in the Autoharp-NAT interface.
This document describes how the block is built to meet it.

Data flow
---------

A packet arrives as two 256-bit beats on consecutive cycles. ``nat_ingress``
registers them at the west edge and picks the inner tuple of a tunnelled packet or
the outer tuple of any other. One ``nat_hash`` instance per way turns the tunnel
flag and the 104-bit key into a 9-bit slot index. ``nat_key_table`` reads that slot
in every way and compares it, and a hit gives a 9-bit connection index and a
direction bit. ``nat_conn_table`` reads the 512-bit connection record, and
``nat_tcp_tracker`` checks the TCP window and state and sends the tracker's part of
the record back to the table. ``nat_rewrite`` patches addresses, ports, sequence and
acknowledgement numbers and updates the checksums incrementally. ``nat_egress``
drives the header out at the east edge with its verdict.

The header beats travel in ``nat_header_delay``, a clock-gated delay line of 256-bit
stages that runs from the west band along the corridor to the rewrite unit. A beat 1
follows its beat 0 one stage behind, so one 256-bit line carries both. Every packet
takes every stage whatever its verdict, so all packets have the same latency and
leave in arrival order.

Firmware reaches the block over AHB-Lite. ``nat_ahb_slave`` carries each transfer
into the core by a handshake, and ``nat_ctrl`` holds the registers, the drop
counters (one per drop reason, saturating), the coarse time, the key table clear and
``nat_insert_engine``, which runs the engine commands. Bit 2 of CTRL is kept free for
the A1 liberal window mode.

The parameter ``NUM_WAYS`` on ``autoharp_nat`` sets the number of key table ways. It
is 3 or 4, and 4 is planned. A way costs about 2,000 cells, and the value is fixed
after the first placement so that the placed count comes nearest 50,000.

Pipeline
--------

Cycle 0 is the cycle in which beat 0 is on ``hdr_in``. An SRAM access in a cycle is
performed at the clock edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 45 25

   * - Cycle
     - Unit
     - Work
     - Registered at the end
   * - 0
     - ``nat_ingress``
     - beat 0 captured when ``core_ready`` is high
     - beat 0, packet valid
   * - 1
     - ``nat_ingress``, ``nat_hash``
     - beat 1 captured, tuple chosen, one hash per way
     - 105-bit key, slot index per way, forced miss
   * - 2
     - ``nat_key_table``
     - slot address to the key macros, index bit 8 selects the bank
     - key slot read
   * - 3
     - ``nat_key_table``
     - bank mux in each way's channel
     - slot per way
   * - 4
     - ``nat_key_table``
     - compare in every way, lowest matching way wins
     - hit, connection index, direction
   * - 5
     - ``nat_conn_table``
     - address to the four record macros of the row (index bit 8)
     - record read
   * - 6
     - ``nat_conn_table``
     - row mux, 512-bit record gathered
     - record
   * - 7
     - ``nat_tcp_tracker``, adjust stage
     - segment end, ``ack_o = ack - delta[r]``, event class, translation select
     - adjusted fields
   * - 8
     - ``nat_tcp_tracker``, T1
     - forward match, forwarding mux, window checks I to IV, state table
     - check results, forwarded state
   * - 9
     - ``nat_tcp_tracker``, T2
     - learning, window maxima, next state, verdict
     - result, entered into the result store
   * - 10
     - ``nat_conn_table``, ``nat_rewrite``
     - write-back of columns 2 and 3, translation and deltas to the rewrite
     - record write (or write buffer)
   * - 11
     - ``nat_rewrite``
     - address, port, sequence and acknowledgement patch, checksum partial sums
     - partial sums
   * - 12
     - ``nat_rewrite``, ``nat_egress``
     - beat 0 final
     - egress beat 0
   * - 13
     - ``nat_egress``
     - beat 0 on ``hdr_out``, L4 checksum folded into beat 1
     - egress beat 1
   * - 14
     - ``nat_egress``
     - beat 1 on ``hdr_out``
     -

The stage split inside cycles 7 to 13 may move in the RTL, but the latency stays 13,
the tracker loop stays two cycles, and every output comes straight from a register.

Latency
~~~~~~~

The latency is 13 cycles. The key table takes three of them because the SRAM read,
the bank mux, the 104-bit compare and the wire to the spine come to about 850 ps at
SS with RVT cells, over the 833 ps period, so the compare has a cycle of its own.
This figure is an estimate, since the macro has a typical view only. The record read
takes two cycles and the row mux gathers the 512 bits from four macros in the
second.

The adjust stage in cycle 7 adds one cycle ahead of the tracker. It exists because
of the sequence deltas. The tracker sees every packet before it is rewritten, so it
keeps each direction's window fields in that direction's original numbering. A
sender's acknowledgement, however, counts the receiver's bytes as they left the
block, in the receiver's rewritten numbering. Checks III and IV therefore compare
``ack_o = ack - delta[r]`` with the receiver's fields. The subtraction followed by a
32-bit compare and the forwarding mux does not fit one cycle at SS. Because
``delta[r]`` lives in column 1 or 0, which packets never write, ``ack_o`` depends on
nothing that the loop forwards, so it is computed before the loop together with the
segment end and the event class.

The requirements allow 16 cycles. The key read and the record read stand in series,
so any later stage for the record bus or for the header crossing the block would
come out of the three cycles that remain. Such a change moves the record schedule
below and is reviewed like any other change of the architecture.

Tracker loop
------------

The tracker loop is the one recurrence in the block. A packet's result is registered
at the end of its cycle 9 and feeds T1 directly. The next packet of the same
connection can arrive two cycles later, and its T1 is then in the first cycle after
that register is loaded. The loop is therefore two cycles long:

* T1 matches the connection against the result store and the pending seed, selects
  the youngest match or else the record read from the SRAM, runs window checks I to
  IV and looks up the state table.
* T2 applies learning, the window maxima and the next state and gives the verdict.

The link cannot be stalled, so a third cycle in the loop would leave such a packet
without its input. Everything that depends only on the packet and on columns 0 and 1
is kept out of the loop in the adjust stage.

The loop must keep at least 120 ps of setup slack at SS after placement, because the
A1 change for TIME_WAIT adds gates to its next-state decode and must close on metal
alone.

Record schedule
---------------

Every packet with a hit reads the four macros of its row at the end of cycle 5 and
writes columns 2 and 3 of that row at the end of cycle 10. A dropped packet writes
back the fields it was checked against, unchanged, so every result that entered the
store reaches the SRAM. Packets start at least two cycles apart, at any spacing of
two cycles or more.

Write buffer
~~~~~~~~~~~~

The macros are single-port. For a packet that arrives in cycle *t*, the write-back
edge *t* + 10 meets a read only when another packet of the same row arrived in
*t* + 5. The read wins and the write waits in a one-entry write buffer, which writes
at *t* + 11. That edge is always free on the row. A read there would need a packet
at *t* + 6, one cycle after the one at *t* + 5, and a write-back there would need a
packet at *t* + 1. Neither can exist. The buffer thus empties in the cycle after it
fills, before the next write-back can need it (at *t* + 12 at the earliest), so one
entry is enough.

Result store
~~~~~~~~~~~~

A later packet of the same connection that read the row before the writer's result
reached the SRAM must find that result in the store. For a writer that arrived in
*t*, with its result entered at the end of *t* + 9:

============  ==========  ========  =========================================
Later packet  Read edge   T1 cycle  Writer's result found in
============  ==========  ========  =========================================
*t* + 2       *t* + 7     *t* + 10  store, the SRAM is not yet written
*t* + 3       *t* + 8     *t* + 11  store
*t* + 4       *t* + 9     *t* + 12  store
*t* + 5       *t* + 10    *t* + 13  store, the read won and the write waits
*t* + 6       *t* + 11    *t* + 14  SRAM
============  ==========  ========  =========================================

An entry must therefore be matchable from *t* + 10 to *t* + 13. The store keeps it
for five cycles, *t* + 10 to *t* + 14, which is three cycles after the latest edge at
which its write can land (*t* + 11). Three cycles is the distance from a read edge
to T1, so the life holds without relying on the free edge after a buffered write.

Results enter at most every second cycle. Entries entered at the ends of cycles *e*,
*e* + 2 and *e* + 4 are all live in cycle *e* + 5, and the entry of *e* has expired
before one entered at *e* + 6 becomes live. The store holds three entries, and a new
result always finds an expired one to replace. The youngest matching entry wins,
and any match wins over the SRAM.

The life is fixed rather than ended by the write. An entry removed when its write
reaches the SRAM would be gone before a packet that read the row on the write's own
edge reaches T1. The fixed life also empties the store on a quiet link, so a reused
connection index never meets a result of its previous connection.

Pending seed
~~~~~~~~~~~~

When one row carries a packet every two cycles, every edge of that row's columns 2
and 3 is taken, the reads on one phase and the write-backs on the other. An INSERT
therefore does not write the tracker columns. The engine writes columns 0 and 1 on
an edge without a packet read of the row, and holds the tracker seed (REC8 to REC15)
as a pinned entry beside the result store. T1 matches the pin like a store entry
that is older than every store entry. Until the pin is released it covers whatever
columns 2 and 3 hold from power-up or from the index's previous connection.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Pin released
     - Why nothing is lost
   * - A packet of the connection enters its result into the store
     - from the next cycle
     - the store entry carries the seed forward, and its write-back reaches the SRAM
       even for a dropped packet
   * - The seed is written into columns 2 and 3 at an edge *e* with no packet read,
       packet write, buffered write or engine access on the row
     - after cycle *e* + 2
     - a packet that read the row before *e* read it at *e* - 1 at the latest and
       reaches T1 in *e* + 2
   * - DELETE of the connection
     - when the command ends
     - after the drain no packet that found the keys can still reach T1

There is one pin. An INSERT that finds it held waits for its release, up to the
engine limit below. The engine writes columns 0 and 1 and sets the pin before it
writes the first key, so a packet that finds a key always finds its translation and
its seed.

Memories
--------

All sixteen macros are ``fakeram_256x128`` from the platform, each behind
``nat_sram_256x128``. The platform ships a typical view only, so every SRAM timing
and power figure in this document is an estimate, and timing derates the macros by
10% at the slow and fast corners. The platform's simulation model ORs a write into
the old word. Every simulation of the project therefore names the project's own
model of the macro, in which a write replaces the word, a read returns it in the
next cycle, and ``rd_out`` is unknown after any cycle without a read. The RTL uses
``rd_out`` only in the cycle after a read.

Key table
~~~~~~~~~

Each way has two macros (banks), 512 slots of 128 bits in all. Slot index bit 8
selects the bank and bits 7:0 the address, so a lookup enables one macro per way.
Each connection takes two keys, one per direction, so 512 connections fill 1,024
slots, half the table with four ways and two thirds of it with three.

==========  ===============================
Slot bits   Field
==========  ===============================
103:0       key
104         tunnel flag
113:105     connection index
114         direction
126:115     0
127         valid
==========  ===============================

Connection table
~~~~~~~~~~~~~~~~

The table has two rows of four columns. Row *r* holds the connections whose index
bit 8 is *r*, addressed by bits 7:0, and column *c* holds record bits 128\ *c* + 127
to 128\ *c*. The field layout is given in the Autoharp-NAT interface, section
Connection record.

======  ===================================  ===============================  ===============================
Column  Contents                             Written by                       Read by
======  ===================================  ===============================  ===============================
0       direction 0 translation and delta    INSERT, RECORD_WRITE             packets, RECORD_READ
1       direction 1 translation and delta    INSERT, RECORD_WRITE             packets, RECORD_READ
2       state, last-seen time, direction 0   packet write-back, seed write    tracker, RECORD_READ
        window fields
3       direction 1 window fields            packet write-back, seed write    tracker, RECORD_READ
======  ===================================  ===============================  ===============================

Packets never write columns 0 and 1, so an engine write there needs only an edge
with no packet read of the row. Such an edge comes at least every second cycle.

Insert engine
-------------

The engine uses only memory cycles that no packet takes. A lookup addresses the key
macros in one cycle per packet (cycle 2), so at most every second cycle, and the
engine's request is granted in the same cycle when it is free. Read data returns two
cycles after the grant, one slot per way. Keys are placed by cuckoo hashing with a
path of at most eight victims, as given in the Autoharp-NAT interface, section
INSERT. The moves are written from the end of the path back to its start, so a key is
always written to its new slot before its old slot is overwritten, and a lookup finds
it at every moment.

An INSERT first looks for both keys and ends with EXISTS if either is present. It then
waits for the pin to be free, writes columns 0 and 1, sets the pin and places KEY0 and
KEY1. When either key finds no place, KEY0 is removed if it was placed, the pin is
dropped and the result is FULL.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Wait
     - Bound
     - Reason
   * - key table cycle
     - one cycle
     - lookups take at most every second cycle
   * - edge for columns 0 and 1
     - one cycle
     - packet reads of a row take at most every second edge
   * - edge for columns 2 and 3 (seed write, RECORD_READ)
     - 4096 cycles, then BUSY
     - at line rate on one row no edge is free
   * - pending seed at INSERT
     - 4096 cycles, then BUSY
     - the pin is released only by a packet or a free edge
   * - DELETE drain
     - 24 cycles after the last table write
     - see below
   * - any command after a core reset
     - until the 256-cycle clear ends
     - the clear writes every key macro in every cycle

Let the last table write of a DELETE be at edge *w*. A packet that can still find a
key read the key table at *w* - 1 at the latest, so it arrived in *w* - 3 or earlier.
Its write-back lands by *w* + 8, and its store entry and its beat 1 are gone after
*w* + 11. The 24-cycle drain covers this with room to spare, so firmware can install
the index again as soon as DELETE ends.

After a core reset the key table is cleared for 256 cycles. Every key macro is
written with zero at the same address in each cycle, and every packet whose beat 0
arrives during the clear is forced to MISS. The record memory is not cleared. Its
contents are never used before an INSERT has written columns 0 and 1 and pinned the
seed.

Clocks and resets
-----------------

================  =================  ==========================================================
Clock             Period             Logic
================  =================  ==========================================================
``clk_core``      0.833 ns, 1.2 GHz  datapath, ``nat_ctrl``, engine, clear, reset synchronizer
``clk_fabric``    2.0 ns, 500 MHz    ``nat_ahb_slave`` and its synchronizers
================  =================  ==========================================================

The two clocks are asynchronous. Every crossing is inside the block and is listed
below. In the constraints each crossing keeps a maximum-delay bound and only its
hold check is cut.

==============================================  ===============  =====================================
Signal                                          Direction        Crossing
==============================================  ===============  =====================================
``bus_req``                                     fabric to core   ``nat_sync``, two flops
``bus_write``, ``bus_addr``, ``bus_wdata``      fabric to core   held stable while ``bus_req`` is high
``bus_ack``                                     core to fabric   ``nat_sync``, two flops
``bus_rdata``                                   core to fabric   held stable while ``bus_ack`` is high
``core_up``                                     core to fabric   ``nat_sync``, two flops
``rst_core_n``                                  pin to core      ``nat_reset_sync``
==============================================  ===============  =====================================

AHB handshake
~~~~~~~~~~~~~

Each AHB transfer is carried into the core by a four-phase handshake. The fabric
side registers the address, the write flag and the write data and raises
``bus_req``. The core samples them only while its synchronized request is high,
performs the access in one cycle, sets ``bus_rdata`` and raises ``bus_ack``. The
fabric then completes the transfer and lowers ``bus_req``, and the core lowers
``bus_ack``. ``ahb_hreadyout`` is low while a transfer waits for the core. No access
waits for a memory, because table accesses are engine commands that firmware starts
and polls. A transfer of a size other than a word gets an ERROR response without a
handshake.

Three rules keep a transfer from being performed twice, or after its ERROR
response. They are the rules that the handshake model proves (see the protocol
models document).

* The fabric answers ERROR while its synchronized copy of ``core_up`` is low, and
  then lowers ``bus_req`` without waiting for an acknowledge.
* A fabric reset drops the AHB transfer but not an open handshake. ``bus_req`` stays
  high until the acknowledge is seen, and a new request is raised only when both
  ``bus_req`` and the synchronized ``bus_ack`` are low. An acknowledge that arrives
  late therefore lowers the old request and never answers the next transfer.
* The core, after its own reset, accepts a request only once it has seen
  ``bus_req`` low, so a request left over from before a core reset is never
  performed.

The three synchronizers of the handshake (``bus_req`` into the core, ``bus_ack`` and
``core_up`` into the fabric) have no reset. A reset to 0 would fake a low request
or acknowledge, which is exactly what the rules above must not trust. Because
``bus_req`` has no reset either, ``clk_fabric`` must run for at least three cycles
while ``rst_core_n`` is low at power-up, which clears it through the ``core_up``
rule.

Resets
~~~~~~

``rst_core_n`` is asserted asynchronously and released through ``nat_reset_sync``,
two flops with asynchronous reset on ``clk_core``. The second stage also drives
``core_ready`` and ``core_up``, so they fall as soon as the pin is asserted and rise
on the edge that releases the synchronized reset.
The parser cannot tell the release edge from the pin, because the synchronizer's
delay depends on where the pin rises relative to ``clk_core``, so it takes the edge
from ``core_ready`` instead. In ``scan_mode`` the synchronizer is bypassed and the pin
resets the core directly.

Inside the core the synchronized reset is used as a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. Both clocks must therefore run during
reset. Only control state is reset: valid bits, state machines, counters, handshake
flags and the egress valid, first and verdict registers. Data registers have no
reset, and each is qualified by a valid bit that is reset. Only the two reset
synchronizer flops have an asynchronous reset.

``rst_fabric_n`` is the AHB HRESETn. The fabric's reset controller releases it on a
``clk_fabric`` edge, so it is used directly as a synchronous reset and timed like the
other north-edge inputs.

The minimum widths are 8 ns for ``rst_core_n`` and two fabric cycles for
``rst_fabric_n``. Eight nanoseconds is four fabric periods, so the fabric's
two-flop copy of ``core_up`` sees every core reset whatever the phase, and the core
registers get at least nine ``clk_core`` edges in reset. The fabric reset needs no
timing argument, because an open handshake finishes across it.

What each reset does at the ports is given in the Autoharp-NAT interface, section
Resets.

Modes
-----

================  =============  ============  ==============  ==================
Mode              ``scan_mode``  ``scan_en``   ``clk_core``    ``clk_fabric``
================  =============  ============  ==============  ==================
``func``          0              0             0.833 ns        2.0 ns
``scan_shift``    1              1             10 ns           10 ns
================  =============  ============  ==============  ==================

The SDC clock names equal the clock port names in both modes. Core and fabric flops
are on separate chains, so shift has no crossing.

Floorplan
---------

The core is a rectangle of 1.5:1 with its long side from west to east, because the
data flows from the parser on the west to the deparser on the east. Two rows of
macro pairs stand flush with the north and south core edges, with the corridor
between them. The key table takes the western half of the rows and the connection
table the eastern half, separated by the spine. A west band holds ingress and
hashing, and an east band holds the tracker, rewrite, egress and control.

.. code-block:: text

              scan            clk_core                AHB, clk_fabric
          +---------+-------+-------+-------+-------+-------+-----------+
          |         | way 0 | way 1 |       | col 0 | col 1 | control,  |
          |         | pair  | pair  |       | pair  | pair  | AHB       |
          |         +-------+-------+       +-------+-------+           |
 hdr_in   | ingress |   corridor    | spine |   corridor    | tracker,  |  hdr_out
          | hash    +-------+-------+       +-------+-------+ rewrite,  |
          |         | way 2 | way 3 |       | col 2 | col 3 | egress    |
          |         | pair  | pair  |       | pair  | pair  |           |
          +---------+-------+-------+-------+-------+-------+-----------+

Sizes
~~~~~

==================  ====================  ==============================================
Item                Size                  Derivation
==================  ====================  ==============================================
macro               16.72 x 84.00 um      platform LEF, 1,404.5 um\ :sup:`2`
pair channel        14 um                 narrowest channel whose rows get taps
pair                47.44 um wide         2 x 16.72 + 14
half                94.88 um wide         two pairs back to back
spine               14 um                 narrowest strip whose rows get taps
macro span          203.76 um wide        4 x 47.44 + 14
macro rows          168 um high           2 x 84, flush with the north and south edges
corridor            core height - 168     about 24.5 um at the estimate
west band           about 40 um           input registers and hash units
east band           core width - 243.76   about 45 um at the estimate
==================  ====================  ==============================================

Utilization is standard cells plus macros over the core area at the floorplan, and
the target is 53%. The core area is therefore

    core area = (standard-cell area + macro area) / 0.53

with a macro area of 16 x 1,404.5 = 22,472 um\ :sup:`2` (14 macros and
19,663 um\ :sup:`2` with three ways). At 1.5:1 the core height is the square root of
the area over 1.5 and the width is 1.5 times the height.

The planning estimate of 7,000 um\ :sup:`2` of standard cells gave a core of
55,600 um\ :sup:`2` (289 x 193 um). The first synthesis (run r01) gave
6,183 um\ :sup:`2`, so the core came out at 54,056 um\ :sup:`2`, 284.7 x 189.8 um,
with a corridor of 21.8 um. The netlist of run r05 has 6,354 um\ :sup:`2` at the
floorplan and a core of 285.6 x 190.4 um. The density of the placeable area,
recorded beside the utilization, is about 21%.

The core must also hold both macro rows and a corridor of at least 14 um, so it is
never less than 182 um high (273 um wide). Utilization sets the outline while the
standard cells take more than about 3,900 um\ :sup:`2`. With three ways the same
cell estimate gives a core 183 um high and a corridor of only about 15 um. The
corridor signals then lean on M6 over the macros.

The core is snapped to the placement grid (rows of 0.27 um, sites of 0.054 um) and
every macro to the manufacturing grid.

Macro placement
~~~~~~~~~~~~~~~

A pair is the two macros that hold the same bits, which are the two banks of one
way or the two rows of one record column. All pins of ``fakeram_256x128`` lie on
its west edge on M4, with ``rd_out`` at the bottom and the write data, address, write enable,
enable and clock above it. The two macros of a pair face each other across their
14 um channel, so ``rd_out[k]`` of both sit at the same height and the 2:1 mux and
the common address and write data stay in the channel. The north row is also
mirrored about the x axis, so in both rows the address, enable and clock pins lie
next to the corridor.

=====  ===============  ===============
Row    Western macro    Eastern macro
=====  ===============  ===============
north  R180             MX
south  MY               R0
=====  ===============  ===============

Ways 0 and 1 stand in the north row and ways 2 and 3 in the south row. With three
ways the south-east key position stays empty. Record columns 0 and 1 stand north and
the tracker-owned columns 2 and 3 south, next to the tracker in the east band.
Channels narrower than 14 um are fully blocked, because rows there get no taps.

Corridor, spine and bands
~~~~~~~~~~~~~~~~~~~~~~~~~

The corridor carries the header delay line, the key broadcast to the ways and the
record bus, up to about 800 signals from west to east. At 24.5 um it offers about 500
tracks on M4 and 380 on M6. The macros block M1 to M4 only, so M6 over the two macro
rows adds about 2,600 further west-to-east tracks less the power straps.

The spine holds the way merge, the record address drivers and the root of the
``clk_core`` tree. The west band holds the input registers and the hash units. The
east band holds the tracker loop next to columns 2 and 3, the rewrite unit and the
output registers along the east edge, with the control unit and the AHB front end in
its north part.

Pins
~~~~

The header inputs and ``core_ready`` are on the west edge, and the header outputs on
the east edge, spread in bit order. There are about 260 pins on the west edge and
270 on the east edge, more than 0.7 um apart on average at the estimate. The AHB,
clock, reset and scan ports, about 120, are on the north edge, with ``clk_core`` above the spine and
``clk_fabric`` at the north-east. Pins on the west and east edges use horizontal
layers and those on the north edge vertical ones.

Power grid and IR drop
----------------------

Signals route on M2 to M7. M8 and M9 carry only power.

=====  ==========  ====================================================
Layer  Direction   Use
=====  ==========  ====================================================
M1     horizontal  standard-cell rails
M4     horizontal  macro supply pins, inside the macros
M5     vertical    straps, crossing the rails and the macro supply pins
M6     horizontal  straps
M7     vertical    sparse straps joining M6 to M8
M8     horizontal  mesh
M9     vertical    mesh, the block's VDD and VSS pins
=====  ==========  ====================================================

M6 and M8 both run horizontally, so they never cross and no via can join them.
Without the M7 straps nothing below M7 would reach the M9 pins. The M7 straps are
sparse because M7 is also the top signal layer.

Static IR drop is limited to 2% of the supply on each rail, 14 mV at the typical
corner's 0.70 V. In the analysis each SRAM draws about 4 mW, its Liberty power at
1.2 GHz and 0.7 mW added, and this figure is an estimate. Each net is fed at the
block's M9 pins. In a hierarchy the drops of the levels add, so the limit is divided
between them. The block is signed off as one flat level, so its own grid takes the
whole 2%.

Clock tree
----------

``clk_core`` enters on the north edge above the spine. Its trunk runs down the spine
to the corridor and spreads along the corridor to both halves and both bands. The
SRAM clock pins are taken off the macro tree and hung on the register tree after
clock tree synthesis, so that each macro is balanced with the flops around it. On a
separate macro tree their arrivals spread apart, and meeting the 50 ps hold of every
macro input then costs many more buffers.

``clk_fabric`` serves only the north-east corner, where the AHB front end sits. The
stages of the delay line are gated by ICG cells behind ``nat_clock_gate``, whose
test enable is ``scan_en``.

Scan
----

After synthesis every flop except the synchronizer flops is replaced by a scan
flop (SDFH). After global placement the flops are stitched by location into chains
0 to 7 on ``clk_core`` and chain 8 on ``clk_fabric``. Every
chain is on one clock, so no lockup latch is needed. No chain ends on a synchronizer
stage. The ASAP7 scan flop has only an inverted output, so a chain can invert the
data that it shifts. Shift runs at 100 MHz in the ``scan_shift`` mode.

Spare cells
-----------

Spare cells are placed after global placement. They make up at least 2% of the
instances, and every 25 um square of placeable core holds at least one spare scan
flop and four spare gates. Two denser clusters, each of at least 30 gates and two
flops, stand beside the tracker's next-state logic and beside the control register
decode, where the A1 changes land. Spare inputs are tied through tie cells with
wiring on M2 and above, so that A1 can reconnect them without changing any layer up
to M1.

At the estimate the placeable core is about 33,000 um\ :sup:`2`, or 53 squares, so
the grid asks for only about 265 cells. The 2% share of about 50,000 instances is
about 1,000, so the share sets the count and the grid sets the least spread.

A1 respin
---------

A1 is a metal-only respin of A0. Every layer up to and including M1 stays identical,
and no cell is added, moved or resized. Each change is a script on the A0 database
that uses at most 30 spare gates. Any RTL change is a patch, the database is proved
equivalent to the patched RTL, and A1 is signed off again with the same limits. An
XOR of A1's base layers against A0 must be clean.

The RTL, model, bench and interface changes are ``eco/liberal_mode.patch`` and
``eco/time_wait_reopen.patch``. ``make liberal-rtl`` applies the first and
``make a1-rtl`` both, in that order, to a copy of the sources, and
``make liberal-bench`` and ``make a1-bench`` run the bench on the copy. The liberal
change comes first because both changes touch the tracker's verdict and the build
with the liberal change alone ships if the TIME_WAIT change is rejected.

SYN in TIME_WAIT
~~~~~~~~~~~~~~~~

A SYN on a connection in TIME_WAIT reopens it instead of being dropped. In the state
table of direction 0 the entry for SYN in TIME_WAIT changes from IV to RO. A0 already
performs RO for SYN in CLOSE. The state becomes SYN_SENT and the fields of both
directions are cleared before the window step, so the windows are learned again as
for a connection installed mid-stream. The change only widens the decode that
selects RO from CLOSE to CLOSE or TIME_WAIT. It lands in the tracker loop, which is
why the loop keeps its slack margin and a spare cluster stands beside the
next-state logic. This change waits on the customer's security review.

In the netlist the change is a decode of an originator's SYN in TIME_WAIT from
``u_tracker.t1_dir``, ``u_tracker.t1_event[2:0]`` and the state that T1 selects
(``store_data[3:0]`` or ``u_tracker.t1_older[3:0]`` by
``u_tracker.t1_newest_copy[0]``). It clears the D input of
``u_tracker.t2_action[0]`` and sets that of ``u_tracker.t2_next_state[0]``. Mapped
on the spare cell types, this takes 9 gates where the selected state is a net of the
A0 netlist and 13 where its multiplexer is rebuilt.

Liberal window mode
~~~~~~~~~~~~~~~~~~~

CTRL bit 2 selects liberal window mode. A packet that fails the window checks is then
handled as if it had passed them, so it is rewritten and forwarded, and it is still
counted in DROP_WINDOW_CNT. The bit is a spare scan flop beside the control register
decode, with gates for its write, its synchronous reset to 0 and its read-back. The
new flop is connected to the nearest ungated ``clk_core`` leaf, which runs during
reset, and joins an existing core scan chain. In A0 the bit reads 0.

In the tracker the bit is ORed into the window result ahead of both the verdict and
the commit select, so an out-of-window packet commits state and windows as an
in-window packet does, and an out-of-window RST closes the tracked connection. The
term therefore joins the TIME_WAIT term inside the loop. The drop counter keeps the
window result without the bit. In the RTL the register is ``liberal_mode_q`` of
``nat_ctrl`` (``liberal_mode_reg`` in the netlist, beside ``lookup_en_reg``), and
its output ``liberal_mode`` enters ``nat_tcp_tracker``, where it forms
``window_pass`` from ``in_window``. Mapped on the spare cell types, the control side
takes 4 gates where the CTRL write and read selects of A0 can be reused and 15 where
they are rebuilt from ``u_ctrl.req_sync``, ``u_ctrl.req_seen_low_q``, ``bus_ack``,
``bus_write`` and ``bus_addr``. The tracker side takes 2 gates at an ``in_window``
net and 6 when it is cut at the commit select and the D input of
``track_verdict[1]``.

Compact derivative
------------------

The compact derivative, ``autoharp_nat_compact``, recovers area for the DPU's next
stepping. It is a new mask set and not a respin. Its netlist is synthesized from the
A0 RTL with the liberal-mode patch applied, so the liberal window mode is ordinary
logic and uses no spare cells. ``make compact-rtl`` writes the patched copy of the
sources, as ``make liberal-rtl`` does for the liberal build, and the ``make
compact-*`` targets lay it out in ``build/autoharp_nat_compact``.

The TIME_WAIT change stays out until the customer's security review has closed. The
derivative therefore keeps the spare clusters beside the tracker and beside the
control register decode, and the tracker loop keeps its 120 ps reserve at SS, so that
the TIME_WAIT change can follow as a metal-only change made by the same script.

Clocks, modes, port names, port budgets and corners are A0's, and so is every limit.
The sign-off configuration is ``signoff/autoharp_nat_compact.toml``. Its limits add
one goal to A0's, a die area of at most 47,973 um\ :sup:`2`. The bench is the
released one with the liberal-mode runs of its patch.

Outline
~~~~~~~

The die must be 15% smaller than A0's 56,439.9 um\ :sup:`2`, which gives at most
47,973.9 um\ :sup:`2`. A0's height is kept, so that the west and east edges keep A0's
header pin positions and the parser and deparser connect unchanged. The width then
follows from the height, the margin of 2.16 um on every side and whole sites of
0.054 um. The width planned first, a die of 246.56 um, gives 47,998 um\ :sup:`2`, and
its core of 242.24 um is not a whole number of sites. The core is therefore 4,483
sites wide.

=================  ======================  ======================  ======================================
Item               Derivative              A0                      Derivation
=================  ======================  ======================  ======================================
core               242.082 x 190.350 um    285.606 x 190.350 um    4,483 sites of 0.054 um, A0's height
die                246.402 x 194.670 um    289.926 x 194.670 um    core + 2 x 2.16 um
die area           47,967 um\ :sup:`2`     56,440 um\ :sup:`2`     15.0% less than A0
utilization        about 62.5%             53%                     cells and macros over the core
aspect             1.27:1                  1.5:1                   long side west to east
macro rows         2 x 84 um               2 x 84 um               flush with the north and south edges
corridor           22.35 um                22.35 um                core height - 168
macro span         203.76 um               203.76 um               4 x 47.44 + 14
bands together     38.322 um               81.846 um               core width - 203.76
west band          17.604 um               37.64 um                40/87 of the bands, in whole sites
east band          20.718 um               44.21 um                the rest of the bands
=================  ======================  ======================  ======================================

The A0 band widths are those that the floorplan printed in run r19. Because the
height, the macros, the pairs and the spine are kept, all of the width lost comes out
of the two bands, which shrink together from 81.8 um to 38.3 um in A0's split of
40:47. The west band holds ingress and hashing and the east band the tracker, rewrite,
egress and control, as in A0.

The floorplan script takes the core width (``FLOORPLAN_CORE_WIDTH``) and the band
split (``FLOORPLAN_BAND_SPLIT``, written WEST:EAST) as settings whose defaults are
A0's values, and it derives the macro positions, bands, corridor and pin segments by
query. It stops when the core width is not a whole number of sites. The floorplan
check holds each build to its own utilization and aspect, about 62.5% and 1.27:1 for
the derivative, while A0 keeps 53% and 1.5:1.

Placement along the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bands are now too narrow for the logic that A0 placed in them. What no longer
fits moves into the corridor and the spine, next to the units it talks to:

* the hash units toward the key-table pairs,
* the rewrite unit and the output registers along the east edge,
* the tracker loop beside record columns 2 and 3.

Channels narrower than 14 um stay fully blocked, because rows there get no taps.

Pins
~~~~

The header pins on the west and east edges are at A0's positions. They are spread
over the core height, which is unchanged. The north edge keeps A0's groups and their
order: the scan ports over the west band, ``clk_core`` and ``rst_core_n`` above the
spine, then the AHB ports, ``rst_fabric_n`` and ``clk_fabric`` over the east band.
Because both bands are narrower, the scan and AHB groups are packed more tightly than
in A0, and the core clock pair moves west with the spine. The north edge is the only
place where the pins differ from A0's.

Power grid
~~~~~~~~~~

The grid keeps A0's layers, widths and pitches. The narrower die holds 11 M9 straps
of each net, and these remain the block's supply pins. The die is 15% smaller and the
placeable area outside the macros 26% smaller, while the power is the same. A0 leaves
only 0.4 mV of its 14 mV on VSS (1.94% of 2% in run r19).

The static drop breakdown of run r13 puts two thirds of A0's drop in the M2 rail stub
between a macro halo and the first M5 strap in a channel. The core straps stand 5.4 um
apart wherever the macros leave them, so such a stub can be up to 5.4 um long. The
derivative therefore adds a VDD and VSS pair of M5 straps, at A0's width and spacing,
0.25 um inside the halo edge on every macro side that faces a channel, the spine or a
band, over the height of the macro. Each added strap gets pdngen's own via stacks to
every M2 rail of its net and vias to the M6 straps above. A side that already has a
strap of each net within 1 um of its halo, or where a new strap would come within
0.3 um of another M5 shape, is left as it is: 20 of the 24 sides get a pair. Wider
rails are not used, because they would block M2 tracks. The setting
``PDN_CHANNEL_STRAPS`` turns the added straps on, and A0 builds without them.

The drop is budgeted by layer with about 4 mW for each SRAM. Before detailed routing,
``make ir-estimate`` solves the grid of the global-route database with the mean power
of each cell type from a sign-off run, and sign-off's analysis then checks the drop of
the final database.

Slew repair at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage repairs slew once and then routes the changed nets again, and
that incremental route can send a net on a long detour that nothing checks afterwards.
In A0 this left 19 pins over the 320 ps limit at global route and 21 on the routed
database, although the repair had left none over 300 ps. The extracted slew of a pin
also reads up to 1.22 times its global-route estimate, from the scatter of coupling
capacitance between nets. The stage therefore takes a repair margin
(``GRT_SLEW_MARGIN``, 10% by default) and a number of further repairs after the last
incremental route (``GRT_SLEW_ROUNDS``, none by default), which stop once the worst
pin is inside the margin or a round changes no cell. On A0's global-route database, a
margin of 20% (256 ps) with three rounds left no pin over 256 ps other than clock and
scan enable pins. On the derivative, the same margin stopped the timing repair that
follows with GRT-0229 (an edge usage below zero in the incremental route), and the
derivative keeps A0's single repair at 10%. Its remaining slew is repaired by the ECO
stage, as in A0.

Clock entry
~~~~~~~~~~~

``clk_core`` enters from the north edge above the spine and runs down the spine to
the root buffer where the spine meets the corridor, as in A0. The spine keeps its
width of 14 um, so the trunk and the root keep their room.

Each SRAM's clock pin hangs on a leaf of the ungated register tree after the tree is
built, as in A0, and takes 25 fF, as much as 60 flops. In the narrower bands two SRAMs
of one key-table pair stood nearest to the same leaf, whose BUFx12f then drove 63 fF,
and the leaf's flops had 64.7 ps of clock slew at TT against the 60 ps limit (run r22).
The clock-tree stage therefore takes a limit of SRAMs per leaf
(``CTS_SRAMS_PER_LEAF``): the derivative hangs at most one SRAM on a leaf, taking the
pairs of SRAM and leaf nearest first, and A0 keeps each SRAM on its nearest leaf.

The ECO stage routes again every net whose cells it changes, a clock leaf among them
when it resizes a register. In the derivative's trial run r23 one such leaf came back
from the router with a longer chain, and its far flops went from 40.7 to 61.9 ps of
clock slew at TT. The derivative's ECO stage therefore holds registers and macros in
its setup repair (``ECO_KEEP_REGISTERS``), which then works on their fan-out instead,
and frees them again for hold repair, which buffers ahead of their inputs. A0's ECO
stage may size registers as released. Held registers leave the repair more buffering
and cloning, whose new nets it sees without parasitics: in r23 an estimated +5.9 ps came
out at -4.4 ps once routed. The derivative's repair therefore aims at 25 ps
(``ECO_SETUP_MARGIN``) where A0's aims at 5.

The stage routes its changed nets with every other wire held, and in the narrower die a
net routed again that way can come back much longer than before. In release run r26 the
repair upsized the driver of a 73-load net, and the net's new route gave 555 ps of slew
at its far loads and -64.9 ps of setup at SS; in trial run r27 a clone placed beside its
loads, 128 um from its driver, gave its new input net 150 ps of wire delay that the
repair, which sees new nets without parasitics, did not see (-1.4 ps). The derivative's
ECO stage therefore also holds the drivers and wires of nets with more than 32 loads in
the setup repair (``ECO_HOLD_FANOUT``), lets the setup repair only size cells and swap
their Vt, with no buffer, clone or buffer removal (``ECO_SETUP_SIZING_ONLY``), and keeps
in place, with their wires, the cells that changed their Vt only, whose pins and metal
obstructions are those of the old master (``ECO_KEEP_VT_WIRES``). A0's ECO stage keeps
its released behaviour under the defaults of all five settings.

Build order
~~~~~~~~~~~

A detailed route peaks near 29 GB and the ECO stage's near 32 GB on the 47 GB build
machine, so two of them must never run side by side. ``make signoff`` therefore
starts the derivative's layout only once the released builds (A0, liberal and A1)
have left their routing stages. Its synthesis may run earlier.

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the parts of the design
whose order of events is hard to test. ``nat_pipeline.m`` follows the record
schedule cycle by cycle with its write buffer, result store, pin, DELETE drain and
engine record reads. ``nat_handshake.m`` checks the AHB handshake across both resets
and INSERT and DELETE against lookups of the same key. Their findings, the choices
made in writing them and what each leaves out are given in the protocol models
document, and each counterexample has a bench run.
