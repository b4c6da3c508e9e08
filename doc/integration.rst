Autoharp-NAT integration notes
==============================

Autoharp-NAT is delivered as a flat hard block, ``autoharp_nat``, for ASAP7. It sits
between the parser on its west side and the deparser on its east side, with the AHB
fabric to the north. The DPU places two copies, one per 400GbE port. The copies share
no state, so they can share clocks and resets.

The ports, the header link and the register map are given in the Autoharp-NAT
interface. These notes cover what you need to place the block and connect it.

Clocks
------

================  ===========  ============================  ========================================
Clock             Frequency    Pin                           Logic
================  ===========  ============================  ========================================
``clk_core``      1.2 GHz      north edge, above the spine   header path, registers, engine
``clk_fabric``    500 MHz      north edge, north-east        AHB-Lite, asynchronous to ``clk_core``
================  ===========  ============================  ========================================

The block was closed with a setup uncertainty of 25 ps on ``clk_core`` and 60 ps on
``clk_fabric``, and 8 ps for hold on both. Your clock jitter must fit inside these
figures. Both clocks must run while either reset is asserted, because the core
registers are reset synchronously. In the ``scan_shift`` mode both clocks run at
100 MHz.

The block contains every synchronizer between its two clocks. Apart from
``rst_core_n``, each port belongs to one clock, so you need no synchronizer outside.

Resets
------

==================  =============================  ==================  ====================
Reset               Assertion and release          Minimum width       Driven by
==================  =============================  ==================  ====================
``rst_core_n``      asynchronous, synchronized     8 ns                chip reset logic
                    inside the block
``rst_fabric_n``    synchronous to ``clk_fabric``  2 fabric cycles     AHB HRESETn
==================  =============================  ==================  ====================

The two resets need no order. A fabric reset alone leaves the header path running.
A core reset alone drops the packets in flight, and the AHB side answers every
transfer with ERROR until it sees the core out of reset.

After you release ``rst_core_n``, wait for ``core_ready`` before you send a header.
The release edge depends on where the pin rises relative to ``clk_core``, and only
``core_ready`` shows it. For the next 256 cycles the key table is cleared and every
packet is a MISS. The key table is empty after a core reset, so firmware must install
every connection again. Engine commands written during the clear start when it ends.

Port timing
-----------

The budgets below are the part of each clock period that lies outside the block.
They count from the mean clock arrival at the block's port registers. Every header
input goes straight into a register at the west edge, and every header output and
``core_ready`` comes straight from a register.

=================  ==================================  ======  ==============  ==================
Interface          Ports                               Edge    Clock           Budget outside
=================  ==================================  ======  ==============  ==================
header in          ``hdr_in_*``                        west    ``clk_core``    375 ps input
ready              ``core_ready``                      west    ``clk_core``    333 ps output
header out         ``hdr_out_*``                       east    ``clk_core``    333 ps output
AHB-Lite           ``ahb_*``                           north   ``clk_fabric``  1.0 ns each way
core reset         ``rst_core_n``                      north   asynchronous    1.0 ns input
fabric reset       ``rst_fabric_n``                    north   ``clk_fabric``  1.0 ns input
scan               ``scan_*``                          north   both, 10 ns     4.0 ns each way
=================  ==================================  ======  ==============  ==================

The scan budget applies in the ``scan_shift`` mode and the others in ``func``. The
budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_R`` and that every
output drives 4 fF. A longer wire or a weaker driver at the chip level comes out of
your side of the budget. ``rst_core_n`` may change at any time, because the block
synchronizes its release.

Pins
----

The header inputs and ``core_ready`` are on the west edge, facing the parser. The
header outputs are on the east edge, facing the deparser. Both buses are spread in bit
order along their edges. The AHB, clock, reset and scan ports are on the north edge.
The exact pin positions are in the LEF view.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the block's
vertical M9 straps. The block uses M1 to M7 for signals and M8 and M9 for its own
grid, so route nothing over it, and join your grid to its M9 straps.

The block is designed for a static IR drop of at most 2% on each rail (14 mV at
0.70 V), from its M9 pins down to its cells, with 4 mW added to each of the sixteen
SRAMs. The drops of the chip grid and of the block add. The block takes the whole 2%
for itself, so the drop of your grid up to the block's pins must be budgeted on top.

The power at the workload and the IR drop come from the sign-off run on the
routed block, which is recorded in runs/.

Modes and scan
--------------

================  =============  ===========  ==============================================
Mode              ``scan_mode``  ``scan_en``  Use
================  =============  ===========  ==============================================
``func``          0              0            normal operation
``scan_shift``    1              1            shifting the chains, both clocks at 100 MHz
================  =============  ===========  ==============================================

``scan_in[8:0]`` and ``scan_out[8:0]`` are the chain ends. Chains 0 to 7 hold the core
flops and shift on ``clk_core``, and chain 8 holds the fabric flops and shifts on
``clk_fabric``. The synchronizer flops are on no chain. In ``scan_mode`` the core reset
synchronizer is bypassed, so your tester drives the core reset directly from
``rst_core_n``. The scan flops have only an inverted output, so a chain can invert its
data. Each chain's length and polarity are reported by the scan shift simulation in
runs/.

Hand-off views
--------------

The views are written to ``build/autoharp_nat/handoff/`` by ``make handoff``, after
routing, one corner per OpenROAD session. The GDS is ``build/autoharp_nat/7_final.gds``.
The block is not signed off yet: hold, the static IR drop and a grid DRC rule are
still open, as the README lists, so treat the present views as preliminary.

===========  ======================================================================
View         Contents
===========  ======================================================================
GDS          the full layout
LEF          outline, pins and routing obstructions
Liberty      a timing model for each corner (SS, TT and FF)
netlist      the final Verilog netlist, scan and spare cells included
SPEF         the extracted parasitics for each corner
SDC          the constraints of the ``func`` and ``scan_shift`` modes
===========  ======================================================================

Known limitations
-----------------

* The platform gives the SRAMs a typical view only, so every SRAM timing and power
  figure, in these views too, is an estimate. Timing derates the macros by 10%, and
  the IR analysis assumes 4 mW for each.
* The Liberty views are timing models. Hold across the block boundary is best
  checked flat, with the netlist and the SPEF of each corner.
* The connection record memory is not cleared by a reset. Its contents are never
  used before an INSERT has written them.
* Under sustained traffic on one row of the connection table, an engine command that
  needs the tracker's columns can end with BUSY. Firmware retries it.
* CTRL bit 2 (liberal window mode) exists only from the A1 respin. In A0 it reads 0
  and ignores writes.
