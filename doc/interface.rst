Autoharp-NAT interface
======================

Autoharp-NAT takes a 512-bit header vector from the parser, finds the packet's
connection, checks and advances the TCP state, rewrites the header and passes it
to the deparser with a verdict. This document specifies everything that is seen at
the ports and registers. You can verify the block from it and from the reference
model in ``model/``.

All times are in cycles of ``clk_core`` unless a fabric cycle is named.

Ports
-----

========================  =====  =====  ==========  ====================================================
Port                      Dir    Width  Clock       Function
========================  =====  =====  ==========  ====================================================
``clk_core``              in     1                  core clock, 1.2 GHz
``clk_fabric``            in     1                  AHB clock, 500 MHz, asynchronous to the core
``rst_core_n``            in     1      async       core reset, active low
``rst_fabric_n``          in     1      clk_fabric  AHB HRESETn, active low, synchronous
``core_ready``            out    1      clk_core    high in every cycle in which a header is accepted
``hdr_in_valid``          in     1      clk_core    a beat is on ``hdr_in_data``
``hdr_in_first``          in     1      clk_core    the beat is beat 0
``hdr_in_data``           in     256    clk_core    header beat
``hdr_out_valid``         out    1      clk_core    a beat is on ``hdr_out_data``
``hdr_out_first``         out    1      clk_core    the beat is beat 0
``hdr_out_data``          out    256    clk_core    header beat, rewritten when the verdict is FORWARD
``hdr_out_verdict``       out    2      clk_core    verdict, the same on both beats
``hdr_out_conn``          out    9      clk_core    connection index on a hit, 0 on a miss
``ahb_hsel``              in     1      clk_fabric  AHB-Lite slave select
``ahb_haddr``             in     12     clk_fabric  byte address
``ahb_htrans``            in     2      clk_fabric  transfer type
``ahb_hwrite``            in     1      clk_fabric  write
``ahb_hsize``             in     3      clk_fabric  transfer size, only 2 (word) is accepted
``ahb_hburst``            in     3      clk_fabric  ignored
``ahb_hprot``             in     4      clk_fabric  ignored
``ahb_hwdata``            in     32     clk_fabric  write data
``ahb_hready``            in     1      clk_fabric  bus ready
``ahb_hreadyout``         out    1      clk_fabric  slave ready; high except while a transfer waits for the core
``ahb_hresp``             out    1      clk_fabric  ERROR when high
``ahb_hrdata``            out    32     clk_fabric  read data
``scan_en``               in     1                  scan shift enable, 0 in functional mode
``scan_mode``             in     1                  scan test mode, 0 in functional mode
``scan_in``               in     9                  chain inputs, chains 0 to 7 on ``clk_core``, 8 on ``clk_fabric``
``scan_out``              out    9                  chain outputs
========================  =====  =====  ==========  ====================================================

The header ports are on the west and east edges. The AHB, clock, reset and scan
ports are on the north edge. ``core_ready`` is on the west edge, next to the parser.

Header link
-----------

The link is valid-only, with no backpressure. A packet is two beats on consecutive
cycles: beat 0 with ``hdr_in_first`` high, then beat 1 with ``hdr_in_first`` low.
A new packet can start in the cycle after a beat 1, so at most one packet starts in
every two cycles, at either phase of the clock. A beat 1 that does not follow an
accepted beat 0 in the previous cycle is discarded. The parser must send beat 1 in
the cycle after beat 0.

A packet whose beat 0 is on ``hdr_in`` in cycle *t* leaves with beat 0 on
``hdr_out`` in cycle *t* + 13 and beat 1 in cycle *t* + 14. The latency is 13
cycles for every packet, whatever its verdict, so packets leave in arrival order
and with their arrival spacing.

Between beats, while ``hdr_out_valid`` is low, ``hdr_out_data``,
``hdr_out_verdict`` and ``hdr_out_conn`` keep the values of the last beat sent.
``hdr_out_valid``, ``hdr_out_first`` and ``hdr_out_verdict`` are 0 in reset and stay
0 until the first beat leaves. ``hdr_out_data`` and ``hdr_out_conn`` are undefined
until then.

Beat 0
~~~~~~

==========  ==========================  ==================================================
Bits        Field                       Notes
==========  ==========================  ==================================================
31:0        outer source address        IPv4
63:32       outer destination address
95:64       inner source address        valid when the tunnel flag is set
127:96      inner destination address
143:128     outer source port           0 for a protocol without ports
159:144     outer destination port
175:160     inner source port
191:176     inner destination port
199:192     outer protocol
207:200     inner protocol
208         tunnel flag                 the inner headers are present
223:209     opaque                      passed through unchanged
239:224     outer IPv4 checksum
255:240     inner IPv4 checksum
==========  ==========================  ==================================================

Beat 1
~~~~~~

Beat 1 carries the fields of the innermost L4 header.

==========  ====================  ==================================================
Bits        Field                 Notes
==========  ====================  ==================================================
31:0        sequence number       TCP
63:32       acknowledgement       TCP
79:64       window                TCP, unscaled
87:80       flags                 bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR
91:88       window-scale shift    from the option, when present
92          window-scale present  the segment carries the window-scale option
95:93       opaque
111:96      payload length        L4 payload bytes
127:112     L4 checksum           TCP or UDP
255:128     opaque                passed through unchanged
==========  ====================  ==================================================

Fields are numbers. Where a checksum is computed, a 32-bit address contributes its
bits 31:16 and 15:0 as two 16-bit words.

Tuple and key
~~~~~~~~~~~~~

A packet with the tunnel flag set is looked up and rewritten on its inner tuple,
any other packet on its outer tuple. The chosen tuple gives the 104-bit key:

==========  ====================
Bits        Field
==========  ====================
31:0        source address
63:32       destination address
79:64       source port
95:80       destination port
103:96      protocol
==========  ====================

A key table entry matches when it is valid and its tunnel flag and key equal the
packet's.

Verdicts
--------

=====  ===============  ===========================================================
Code   Verdict          Meaning
=====  ===============  ===========================================================
0      FORWARD          connection found and the packet passed the tracker; rewritten
1      MISS             no connection found; header unchanged, for the slow path
2      DROP_WINDOW      TCP segment outside the tracked window; header unchanged
3      DROP_STATE       TCP flags not allowed in the connection's state; header unchanged
=====  ===============  ===========================================================

A packet is a MISS when ``CTRL.LOOKUP_EN`` is 0, when its beat 0 arrives during the
key table clear after a core reset, or when no entry matches. A hit on a protocol
other than TCP (6) is always FORWARD and leaves the tracker fields unchanged apart
from the last-seen time.

Rewrite
-------

A FORWARD packet in direction *d* takes the translation of direction *d* from its
record. The fields of the chosen tuple are replaced:

* source and destination address, always;
* source and destination port, when the protocol is TCP (6) or UDP (17);
* for TCP, the sequence number becomes ``seq + delta[d]`` and, when ACK is set, the
  acknowledgement becomes ``ack - delta[1-d]`` (both modulo 2\ :sup:`32`).

Checksums are updated incrementally. Let ``fold(x)`` reduce a non-negative integer
to 16 bits by adding its upper bits back into its lower 16 bits until it fits, and
let ``~`` be the 16-bit complement. For a checksum ``C`` and a set of old and new
16-bit words,

``C' = ~fold(~C + sum(~old_i) + sum(new_i))``

where every word of the set is included, changed or not.

* The IPv4 header checksum of the chosen tuple (beat 0, bits 239:224 for the outer
  header, 255:240 for the inner) uses the four address words.
* The L4 checksum (beat 1, bits 127:112) is updated for TCP, and for UDP when it is
  not 0. Its set is the four address words and the two port words, and for TCP also
  the two words of the sequence number and the two of the acknowledgement (old equal
  to new when ACK is clear). A UDP result of 0x0000 is sent as 0xFFFF. A UDP
  checksum of 0 is left at 0.

Every other bit of both beats is passed through unchanged. The outer headers of a
tunnelled packet are not changed, so the encapsulation must carry a zero outer UDP
checksum.

Connection record
-----------------

The block holds 512 connections. Connection *c* has a 512-bit record in four
128-bit columns. Columns 0 and 1 belong to firmware and are changed only by engine
commands. Columns 2 and 3 belong to the tracker.

=========  ========  ==================================
Column     Bits      Field
=========  ========  ==================================
0          31:0      direction 0 translated source address
0          63:32     direction 0 translated destination address
0          79:64     direction 0 translated source port
0          95:80     direction 0 translated destination port
0          127:96    direction 0 sequence delta
1          159:128   direction 1 translated source address
1          191:160   direction 1 translated destination address
1          207:192   direction 1 translated source port
1          223:208   direction 1 translated destination port
1          255:224   direction 1 sequence delta
2          259:256   TCP state
2          275:260   last-seen time
2          307:276   direction 0 end
2          339:308   direction 0 maximum end
2          371:340   direction 0 maximum window
2          375:372   direction 0 window scale
2          376       direction 0 scale known
2          383:377   reserved, 0
3          415:384   direction 1 end
3          447:416   direction 1 maximum end
3          479:448   direction 1 maximum window
3          483:480   direction 1 window scale
3          484       direction 1 scale known
3          511:485   reserved, 0
=========  ========  ==================================

Firmware writes the reserved bits as 0; other values are kept as written. Direction 0
is the direction of the connection's originator. A direction is learned when its
maximum window is not 0.

TCP tracking
------------

A TCP packet of a found connection is checked against the connection's tracker
fields as left by every earlier packet of that connection, in arrival order, however
closely they follow each other. The sender direction *s* is the entry's direction
bit, and the receiver *r* is the other one. All sequence arithmetic is modulo
2\ :sup:`32`, and ``a <= b`` means that ``b - a``, read as a signed 32-bit number,
is not negative.

Event
~~~~~

The flags give one event, the first that applies: RST if RST is set, SYNACK if SYN
and ACK, SYN if SYN, FIN if FIN, ACK if ACK, else NONE.

State table
~~~~~~~~~~~

States: NONE 0, SYN_SENT 1, SYN_RECV 2, ESTABLISHED 3, FIN_WAIT 4, CLOSE_WAIT 5,
LAST_ACK 6, TIME_WAIT 7, CLOSE 8. Codes 9 to 15 behave as NONE. In the tables, IV
is a DROP_STATE verdict, IG keeps the state, and RO reopens the connection.

Direction 0 (originator):

======  ====  ====  ====  ====  ====  ====  ====  ====  ====
Event   NONE  SS    SR    ES    FW    CW    LA    TW    CL
======  ====  ====  ====  ====  ====  ====  ====  ====  ====
SYN     SS    SS    IG    IG    IG    IG    IG    IV    RO
SYNACK  IV    IV    SR    IV    IV    IV    IV    IV    IV
FIN     IV    IV    FW    FW    LA    LA    LA    TW    CL
ACK     ES    IV    ES    ES    CW    CW    TW    TW    CL
RST     IV    CL    CL    CL    CL    CL    CL    CL    CL
NONE    IV    IV    IV    IV    IV    IV    IV    IV    IV
======  ====  ====  ====  ====  ====  ====  ====  ====  ====

Direction 1 (responder):

======  ====  ====  ====  ====  ====  ====  ====  ====  ====
Event   NONE  SS    SR    ES    FW    CW    LA    TW    CL
======  ====  ====  ====  ====  ====  ====  ====  ====  ====
SYN     IV    IV    IV    IV    IV    IV    IV    IV    IV
SYNACK  IV    SR    IG    IG    IG    IG    IG    IG    IG
FIN     IV    IV    FW    FW    LA    LA    LA    TW    CL
ACK     IV    IG    SR    ES    CW    CW    TW    TW    CL
RST     IV    CL    CL    CL    CL    CL    CL    CL    CL
NONE    IV    IV    IV    IV    IV    IV    IV    IV    IV
======  ====  ====  ====  ====  ====  ====  ====  ====  ====

A reopen (RO) sets the state to SYN_SENT and clears every field of both directions
to 0 before the window step, so the SYN is learned as a new originator and the
responder is learned from its next packet.

Window step
~~~~~~~~~~~

For the packet, with ``len`` its payload length (SYN and SYNACK name the event, so a
segment with RST and SYN is handled as RST):

* ``end = seq + len + SYN + FIN``
* ``ack_o = ack - delta[r]``, the acknowledgement in the receiver's original numbering
* ``win`` is the window unscaled on a SYN or SYNACK, shifted left by ``s.scale``
  when both directions have scale known, else unscaled; ``win1 = max(win, 1)``
* ``maxack = max(s.maxwin, 66000)``, with ``s.maxwin`` as stored before this packet

If *s* is not learned, it is learned from the packet: ``s.end = end``,
``s.maxwin = win1``, and ``s.maxend = end`` on a SYN or SYNACK or ``end + win1``
otherwise. When *s* is learned from a SYN or SYNACK with the window-scale option,
``s.scale`` becomes the option's shift, limited to 14, and ``s.scale_known`` becomes 1.
``s.scale`` and ``s.scale_known`` change at no other time.

The packet is in window when each check that applies passes:

=====  ======================================  ===================================
Check  Condition                               Applies
=====  ======================================  ===================================
I      ``seq <= s.maxend``                     *s* was learned before this packet
II     ``s.end - r.maxwin <= end``             *s* was learned before this packet
III    ``ack_o <= r.end``                      *r* is learned and ACK is set
IV     ``r.end - maxack <= ack_o``             *r* is learned and ACK is set
=====  ======================================  ===================================

The verdict is DROP_STATE when the state table gives IV, else DROP_WINDOW when the
packet is out of window, else FORWARD. A dropped packet changes nothing. A FORWARD
packet sets the state from the table and then:

* ``s.maxwin = max(s.maxwin, win)``, unsigned;
* ``s.end = end`` when ``s.end <= end``;
* when ACK is set, ``r.maxend = ack_o + win1`` when ``r.maxend <= ack_o + win1``;
* the last-seen time becomes the ``TIME`` of the cycle in which beat 0 arrived.

Learning happens before these updates and is kept only when the packet is
forwarded.

Registers
---------

The registers are 32 bits wide, at word offsets of the block's AHB window. Only
word transfers are accepted, and other sizes get an ERROR response. An address
outside the map reads 0 and ignores writes. Reserved bits read 0.

======  ================  ====  ===========  =========================================
Offset  Name              Type  Reset        Function
======  ================  ====  ===========  =========================================
0x000   CTRL              RW    0x0000_0001  bit 0 LOOKUP_EN; bit 2 is kept free for a liberal window mode
0x004   STATUS            RO    0x0000_0001  bit 0 CLEAR_BUSY, bit 1 ENGINE_BUSY (equal to CMD_STATUS.BUSY)
0x008   TIME_DIV          RW    0x0000_FFFF  bits 15:0, prescaler limit of TIME
0x00C   TIME              RO    0            bits 15:0, coarse time
0x010   CMD               RW    0            bits 2:0 opcode; a write starts a command
0x014   CMD_STATUS        RO    0            bit 0 BUSY, bits 7:4 result of the last command (of the previous one until the running one ends)
0x018   CONN              RW    0            bits 8:0 connection index
0x020   KEY0_SRC          RW    0            key 0 source address
0x024   KEY0_DST          RW    0            key 0 destination address
0x028   KEY0_PORTS        RW    0            bits 15:0 source port, 31:16 destination port
0x02C   KEY0_PROTO        RW    0            bits 7:0 protocol, bit 8 tunnel flag
0x030   KEY1_SRC          RW    0            key 1, as key 0
0x034   KEY1_DST          RW    0
0x038   KEY1_PORTS        RW    0
0x03C   KEY1_PROTO        RW    0
0x040   REC0 to REC15     RW    0            record bits 32i+31:32i at 0x040 + 4i
0x080   DROP_WINDOW_CNT   RW    0            DROP_WINDOW packets, saturating; a write clears it
0x084   DROP_STATE_CNT    RW    0            DROP_STATE packets, saturating; a write clears it
======  ================  ====  ===========  =========================================

TIME has a prescaler that counts cycles from 0. In each cycle in which the prescaler
is at least TIME_DIV, TIME counts up by one and the prescaler returns to 0. Both
clear on a core reset.

While CMD_STATUS.BUSY is set, writes to CMD, CONN, KEY0, KEY1 and REC are ignored.

Engine commands
---------------

Firmware sets CONN, the keys and the record words, writes the opcode to CMD and
polls CMD_STATUS until BUSY is clear. No AHB transfer waits for a memory.

======  ============  ================================================================
Code    Command       Action
======  ============  ================================================================
1       INSERT        installs connection CONN with keys KEY0 (direction 0) and KEY1 (direction 1); CONN must not be in use (DELETE it first), and KEY0 and KEY1 must differ
2       DELETE        removes KEY0 and KEY1 and drops a pending seed of CONN
3       RECORD_READ   copies the record of CONN into REC0 to REC15
4       RECORD_WRITE  writes REC0 to REC7 into columns 0 and 1 of CONN
======  ============  ================================================================

Other codes end at once with result BAD.

======  ==========  ===============================================================
Result  Name        Meaning
======  ==========  ===============================================================
0       OK          done
1       EXISTS      INSERT: a key is already in the table; nothing changed
2       FULL        INSERT: a key found no place; neither key is in the table
3       NOTFOUND    DELETE: a key was not in the table; the other one is removed
4       BUSY        the engine found no free slot or memory cycle in 4096 cycles; nothing changed
5       BAD         unknown opcode
======  ==========  ===============================================================

INSERT
~~~~~~

INSERT writes REC0 to REC7 into columns 0 and 1 of CONN and keeps REC8 to REC15 as
the connection's tracker seed. The seed is used by the connection's first packets
until it is written into columns 2 and 3, on a memory cycle that no packet takes, or
until a packet's own result replaces it. Only one seed is pending at a time. It is
released by the connection's first packet, by a memory cycle of its row (the
connections with equal bit 8 of CONN) that no packet takes, or by a DELETE of the
connection. An INSERT that finds a seed still pending waits for it, and ends with
BUSY after 4096 cycles.

For a connection opened by a SYN that went to the slow path, the seed holds state
SYN_SENT, direction 0 learned from that SYN (its end, maximum end, window, scale and
scale known) and direction 1 not learned. For a connection picked up in mid-stream,
it holds state ESTABLISHED with neither direction learned.

Each key is placed by cuckoo hashing in a table of ``NUM_WAYS`` ways of 512 slots.
Way *w* of key *k* is slot ``h_w(k)``. Let ``v`` be the 108-bit vector
``{3'b000, tunnel flag, key}``, with the key in bits 103:0 and the tunnel flag in
bit 104, cut into twelve 9-bit chunks ``c_i`` (chunk 0 is bits 8:0).
Then ``h_w(k)`` is the XOR over *i* of ``c_i`` rotated left within 9 bits by
``(w*i + w) mod 9``.

To place an entry E:

1. Look at E's slot in every way. If one of the ways not excluded has an invalid
   slot, E goes to the lowest such way.
2. Otherwise the victim way is 0 on the first step and the way after the excluded
   one on later steps (modulo ``NUM_WAYS``). The victim is the entry in E's slot of
   that way. It becomes the entry to place, and its way is excluded.
3. After 8 victims, or when a victim's slot is already on the path, the key finds no
   place.

When a place is found, the moves are made from the end of the path back to its
start, so every key is written to its new slot before its old slot is overwritten.
A lookup finds every key that was in the table at every moment of a move. KEY0 is
placed before KEY1. When KEY1 finds no place, KEY0 is removed again, and entries
moved for KEY0 stay in their new slots.

DELETE, RECORD_READ and RECORD_WRITE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DELETE clears the slots that hold KEY0 and KEY1. It ends 24 cycles after its last
table write, when no packet in the block still uses the connection, so firmware can
install CONN again at once. A seed of CONN that is still pending is dropped when the
command ends, not before, because a packet that found a key just before it was
cleared still needs the seed.

RECORD_READ returns columns 0 and 1 as stored, and columns 2 and 3 as the newest
of the stored values, a result still in flight and a pending seed. It needs a cycle
in which no packet reads or writes the connection's row of the tracker columns, and
ends with BUSY after 4096 cycles without one.

RECORD_WRITE always completes, within 8 cycles.

Requests that meet
------------------

==============================================  =========================================
Requests                                        Outcome
==============================================  =========================================
two packets of one connection, any spacing      the later one sees the earlier one's result
a packet and an INSERT of its keys              a packet whose beat 0 arrives after BUSY clears is a hit; one during the command may hit or miss (free); a hit uses the seed
a packet and a DELETE of its keys               a packet whose beat 0 arrives after BUSY clears is a miss; one during the command may hit or miss (free)
a packet and a RECORD_WRITE of its record       a packet arriving after BUSY clears uses the new columns; one during the command may use either (free)
RECORD_READ and packets of that connection      the result includes every packet that left the block before the command was written; packets in the block during the command, or arriving before BUSY clears, may or may not be included (free)
an engine command and line-rate traffic         packets are never delayed; the engine uses free memory cycles and may end with BUSY
two AHB transfers                               performed in bus order
an AHB transfer and a core reset                ERROR response, or performed before the reset; never performed after it
an AHB transfer and a fabric reset              performed once or not at all, with its own address and data
==============================================  =========================================

Resets
------

Core reset
~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and must stay low for at least 8 ns.
``core_ready`` falls at once, and the other core registers take their reset values
at the next ``clk_core`` edge, since both clocks run during reset. The reset is
released inside the block by a two-stage synchronizer on ``clk_core``, so the core
leaves reset on the second or third ``clk_core`` edge after the pin rises. ``core_ready`` shows
the outcome: a header whose beat 0 is on ``hdr_in`` in a cycle in which
``core_ready`` is high is accepted. While the core is in reset:

* ``core_ready`` and ``hdr_out_valid`` are low, and headers on ``hdr_in`` are ignored;
* packets in flight are lost, and a beat 1 whose beat 0 was lost is discarded;
* every AHB transfer gets an ERROR response.

After the release the key table is cleared. A packet whose beat 0 arrives in the first
256 cycles with ``core_ready`` high is a MISS, and STATUS.CLEAR_BUSY is set until the
clear ends. Engine commands written during the clear start when it ends, and an
unknown opcode written then ends with BAD when the clear ends. The fabric
side stops answering ERROR at most 4 ``clk_fabric`` cycles after ``core_ready`` rises.
Counters, TIME and the registers return to their reset values. The record memory is
not cleared, and its contents are never used before an INSERT has written them.

Fabric reset
~~~~~~~~~~~~

``rst_fabric_n`` is sampled on ``clk_fabric`` and must stay low for at least 2
fabric cycles. While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY,
and transfers are ignored. The header path keeps running and the core registers
keep their values. A transfer in the first fabric cycle with ``rst_fabric_n`` high
is accepted and performed, possibly with wait states.

Scan
----

In ``scan_mode`` the core reset synchronizer is bypassed, so ``rst_core_n`` resets
the core directly. With ``scan_en`` high the scan flops shift from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 hold the core flops and chain 8 the fabric flops.
Synchronizer flops are not on a chain. Functional mode holds ``scan_en`` and
``scan_mode`` at 0.
