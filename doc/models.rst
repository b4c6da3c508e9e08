Protocol models
===============

Two Murphi models check the parts of Autoharp-NAT whose correctness depends on
ordering rather than on arithmetic. The message model (``models/nat_handshake.m``)
covers the AHB request and acknowledge handshake between ``clk_fabric`` and
``clk_core`` across both resets, and the cuckoo moves of INSERT and DELETE against
lookups. The pipeline model (``models/nat_pipeline.m``) follows one record row cycle
by cycle: packet reads and write-backs, the write buffer, the result store, the
pinned install seed and the engine's record accesses. Both are checked exhaustively
with rumur.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. Run::

    models/run_models.sh

The script generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it
with four threads and a limit of 300 s. Scratch files go to ``/tmp/models``, or to
``$MODELS_WORK`` when it is set. Every run prints its cover points and a ``PASS`` or
``FAIL`` line, and the script exits non-zero on any error, violated invariant,
missed cover point, deadlock or time-out.

The script also runs each model once with the rule that it found broken put back
(see Findings). These two runs pass only if the known counterexample is still
found, so a later change that blinds a check shows up as a failure.

===========================================  ===============  =======  ==============
Run                                          States           Time     Result
===========================================  ===============  =======  ==============
``nat_handshake``                            7,590,592        54 s     no error
``nat_pipeline``                             20,242,745       128 s    no error
``nat_handshake``, fabric reset clears req   under 1,000,000  1 s      counterexample
``nat_pipeline``, pin dropped at key clear   under 100,000    1 s      counterexample
===========================================  ===============  =======  ==============

Times are for four threads on the project machine. The search is parallel, so a
counterexample run stops after a slightly different number of states each time.

Message model
-------------

The fabric side (``nat_ahb_slave``) and the core side (``nat_ctrl``) are two state
machines joined by three synchronizers: ``bus_req`` into the core, and ``bus_ack``
and ``core_up`` into the fabric. A synchronizer is an ordered channel. Every change
of its source reaches the other side after an unbounded but finite number of steps,
and changes are never lost or reordered. Up to three changes can be in flight, and
an assertion fails if a fourth is driven.

An AHB master issues two transfers in bus order. Each transfer is a CMD write that
starts an INSERT of connection 0, an INSERT of connection 1 or a DELETE of
connection 0, and the start states cover all nine pairs. One reset pulse of each
side can hit at any step. The key table has two ways of two slots and holds the two
keys of each connection. The start states cover all 256 ways of placing four keys
in it, so every collision pattern of that size is explored.

Checks
~~~~~~

============================================  ================================================
Check                                         Fails when
============================================  ================================================
transfer performed at most once               the core performs a transfer a second time
own address and data                          the fabric answers OKAY for a transfer the core
                                              has not performed, or with another transfer's
                                              read data
never after ERROR                             the core performs a transfer after the fabric
                                              answered it with ERROR
never after a core reset                      the core performs a transfer that was open on
                                              the bus when the core reset was asserted
handshake returns to idle                     from some state with both resets released, the
                                              handshake cannot reach idle with every transfer
                                              answered (liveness), or no rule can fire
lookup finds every installed key              a key of an installed connection is missing
                                              from all of its slots in any state, including
                                              between two writes of a cuckoo move
idle table holds installed keys once          with the engine idle, a key is duplicated, or a
                                              deleted or failed key is left behind
============================================  ================================================

Modelling decisions
~~~~~~~~~~~~~~~~~~~

The micro-architecture leaves some points open, and the model takes the following
readings.

* Each state machine reacts to a synchronized value in the step in which it
  arrives, because the real machine samples its synchronizer every cycle.
* A synchronizer is not cleared by the reset of its receiving side. If the core's
  ``bus_req`` synchronizer were cleared by the core reset, its reset value alone
  would satisfy the rule that the core must see ``bus_req`` low after its reset.
* The core reset is released only after all three synchronizers have passed the
  changes made before the release. This is what the 8 ns minimum width of
  ``rst_core_n`` gives, since 8 ns is four ``clk_fabric`` cycles and a synchronizer
  has two flops. Without it the model finds traces in which a request raised before
  the reset reaches the core after the release.
* The fabric reset has no minimum width in the model.
* ``bus_addr``, ``bus_wdata`` and ``bus_rdata`` are data registers and keep their
  values through both resets.
* When the fabric sees ``core_up`` low while ``bus_req`` is high and no ``bus_ack``
  has been seen, it answers ERROR, drops ``bus_req`` and waits for ``bus_ack`` low
  before it takes a new transfer.
* A core reset drops the engine command, and the key table clear is taken as done
  at the release.
* The engine plans a whole cuckoo path from one consistent read of the table and
  then makes one key-table write per step. A lookup reads all ways in one cycle and
  the engine is never granted in that cycle, so checking the table in every state is
  the same as running a lookup at every moment.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB signalling itself (``HTRANS``, wait states, the two-cycle ERROR response,
non-word sizes) is not modelled. Register contents, RECORD_READ, RECORD_WRITE, the
4096-cycle BUSY limit and the 256-cycle clear are left out. The hash function is
replaced by a free choice of slots, and only two ways are modelled, not three or
four. Multi-bit tearing of ``bus_addr`` or ``bus_wdata`` is not represented, so the
model relies on the qualified scheme holding them stable while ``bus_req`` is high.
Power-up starts from both sides idle.

Pipeline model
--------------

Every rule firing is one ``clk_core`` cycle, in which a packet may start on either
connection and the engine may start a command or take a step. A packet started in
cycle *t* moves through ages 0 to 10 and touches the record row as the
micro-architecture states:

=========  =====================================================================
Cycle      Work in the model
=========  =====================================================================
t+2        key lookup, a hit when the connection's keys are present
end t+5    cols 2/3 read from the SRAM
t+8        T1 forward match: youngest store entry, else the pin, else the SRAM data
end t+9    result enters the store as youngest, and releases a pin of its connection
end t+10   write-back, or into the write buffer when a read takes the same edge
=========  =====================================================================

Both connection indexes lie on one record row, so every access conflicts with every
other. The tracker columns are reduced to a generation and a count modulo 4, and a
packet's result is its input plus one, so a lost update or a stale read changes the
value a later packet sees. The generation is kept by the model only and tells the
values of two installs of one index apart.

Arrivals are unbounded and can come with any gap of two or more cycles. Two engine
commands are allowed in a run. Connection 1 starts installed with settled columns,
and connection 0 starts uninstalled with undefined columns, which stand for the
random power-up contents.

Engine rules in the model
~~~~~~~~~~~~~~~~~~~~~~~~~

* INSERT sets the pin when it starts, and the keys are written in a later cycle
  without a lookup. The seed is written into cols 2/3 on any free edge that the
  engine chooses, or never, which covers an engine that finds no free edge under
  line-rate traffic.
* After the seed write at edge *w*, the pin stays matchable in cycles *w*\ +1 to
  *w*\ +3.
* DELETE clears the keys in a cycle without a lookup and then drains for 24 cycles.
  The pin of its connection is dropped at the end of the drain (see Findings).
* RECORD_READ takes a free edge *g* and merges the store, the pin and the SRAM data
  in cycle *g*\ +2.
* An engine command starts only when the engine is idle, and INSERT waits while
  the pin is held.

Checks
~~~~~~

============================================  ================================================
Check                                         Fails when
============================================  ================================================
no lost update, no stale read                 a packet's input at T1 differs from the result
                                              of the previous packet of its connection
seed used, never garbage                      a packet's input at T1 is undefined (columns
                                              never written)
no result of an earlier install               a packet's input at T1 belongs to an earlier
                                              install of its index
record read window                            RECORD_READ returns a value older than the
                                              connection's value when the command started,
                                              newer than its current value, or undefined
write buffer                                  a write finds the buffer full, or the buffered
                                              write meets a packet read or write
result store                                  a new result would push out a live entry
quiet link                                    14 cycles after the last arrival a packet, a
                                              buffered write or a store entry is left
============================================  ================================================

Scenarios
~~~~~~~~~

The exhaustive search includes the cases below, and each is a cover point, so the
run fails if a change makes one unreachable.

===============================================  =========================================
Cover point                                      Case
===============================================  =========================================
packets of one connection at 0 and 4,            the packet at 4 reads before the write of
another at 2                                     the packet at 0 and takes its store entry
packets of one connection three cycles apart     odd gap, read and write-back on one edge
write-back buffered behind a read of its own     the reader takes the result from the
connection                                       store while the write waits in the buffer
seed written on the edge after a packet read     seed read at *t*\ +5, written at *t*\ +6,
garbage                                          the packet takes the pin at *t*\ +8
pin released by a packet result                  release (a)
pin in its last cycle after the seed write       release (b)
reinstalled connection reads a value of its      stale columns after DELETE and INSERT
earlier install                                  are hidden by the pin
record read returns during traffic               RECORD_READ merge with packets in T1 or T2
===============================================  =========================================

Margins
~~~~~~~

You can change the timing constants at the top of ``nat_pipeline.m`` to see how much
margin the design has. The following runs were made with one constant changed.

=====================  ======  =================================================
Constant               Value   Result
=====================  ======  =================================================
``STORE_LIFE``         4       no error (13,802,721 states)
``STORE_LIFE``         3       packet missed the result of the previous packet
``PIN_HOLD``           2       no error (19,359,159 states)
``PIN_HOLD``           1       packet used garbage tracker columns
``STORE_SIZE``         2       store full, a live entry would be lost
=====================  ======  =================================================

The store life of 5 and the pin hold of 3 each keep one cycle of margin, and the
store needs all three entries. In the message model, making the cuckoo moves from
the start of the path to its end breaks the lookup check at the second write.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Only one row is modelled, and columns 0 and 1 with their engine writes and
RECORD_WRITE are left out. The key table is one present flag per connection. Core
reset, the clear, ``lookup_en``, verdicts and drop counters are not modelled, and
every hit packet is treated as forwarded, which has the same timing as a drop.
Stages after the write-back are left out. Engine progress is not checked, so an
engine that waits for ever is not an error. A run has two commands, so INSERT,
DELETE and INSERT of one index are not explored in one run. Reinstalling over stale
columns is covered by DELETE and INSERT of connection 1.

Findings
--------

Fabric reset clears bus_req
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``bus_req`` cleared by ``rst_fabric_n`` and the fabric waiting only for its
synchronized ``bus_ack`` low after the release, the message model finds this trace:

1. Transfer 1 is taken and ``bus_req`` rises with ``bus_addr`` of transfer 1.
2. The core sees the request, performs transfer 1 and raises ``bus_ack``.
3. ``rst_fabric_n`` is asserted before the fabric's synchronizer shows the
   acknowledge. Transfer 1 is dropped without an answer and ``bus_req`` falls.
4. At the release the synchronized ``bus_ack`` is still low, so the fabric is idle
   at once. Transfer 2 is taken and ``bus_req`` rises again.
5. The acknowledge of transfer 1 arrives. The fabric answers OKAY for transfer 2
   with the read data of transfer 1, although transfer 2 has not been performed.
   The core then sees ``bus_req`` low and high and performs transfer 2 after its
   answer.

The trace does not depend on the unbounded delay. A request that rises one fabric
cycle before the reset is seen by the core about 1.7 ns later, and its acknowledge
reaches the fabric 2 to 4 ns after that, which is after a reset of two fabric
cycles has ended.

The model now lets the open four-phase cycle finish (``FABRIC_DRAIN``). The fabric
reset drops the AHB transfer but does not clear ``bus_req`` while a handshake is
open. The fabric waits for ``bus_ack``, drops ``bus_req`` and waits for ``bus_ack``
low before it takes a new transfer, or gives the cycle up when it sees ``core_up``
low. In the RTL, ``bus_req`` should be cleared by ``rst_fabric_n`` only while the
synchronized ``core_up`` is low, which still clears it at power-up. With this rule
the model passes.

The testbench run that covers it asserts ``rst_fabric_n`` one fabric cycle after
``bus_req`` rises for a register read, and issues a read of a different register in
the first fabric cycle after the release. The second read must return its own
register.

Pin dropped at the key clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pin of a connection dropped in the cycle in which DELETE clears its keys,
the pipeline model finds this trace:

1. Cycle 0: packet A of connection 0 arrives, and INSERT of connection 0 sets the
   pin. The seed is not yet written.
2. Cycle 1: the keys are written. Cycle 2: A's lookup hits.
3. End of cycle 5: A reads cols 2/3, which have never been written.
4. Cycle 6: DELETE of connection 0 starts. Cycle 7: the keys are cleared and the
   pin is dropped at the end of the cycle.
5. Cycle 8: A finds neither a store entry nor the pin at T1 and uses the unwritten
   columns.

A packet whose lookup came just before the key clear reaches T1 up to six cycles
later, so the pin must be held at least that long. The model drops it at the end of
the 24-cycle drain (``PIN_DROP_AFTER_DRAIN``), and with this rule it passes. The
seed stays unwritten whenever the row has no free edge, so under line-rate traffic
the case does not need the engine to hold the seed back.

The testbench run that covers it installs a connection while a second connection
on the same row runs at line rate, sends one packet of the new connection and
writes DELETE so that the key clear lands between that packet's lookup and its
T1. With the project's SRAM model the unwritten columns read as X, so the packet's
verdict and ``hdr_out_data`` must stay free of X.
