Autoharp-NAT integration notes
==============================

Autoharp-NAT is delivered as a flat hard block, ``autoharp_nat``, for ASAP7. It sits
between the parser on its west side and the deparser on its east side, with the AHB
fabric to the north. The DPU places two copies, one per 400GbE port. The copies share
no state, so they can share clocks and resets.

The block comes in three released builds with the same outline, pins, supply grid
and timing constraints. They differ only in their metal above M1 and in two behaviours
at the registers, as described in Revisions below. The compact derivative is a fourth
build for the DPU's next stepping, a new mask set in a smaller outline, described in
Compact derivative below.

=======  ==============================  ===============================================================
Build    Folder                          Contents
=======  ==============================  ===============================================================
A0       ``build/autoharp_nat``          the first tape-out
liberal  ``build/autoharp_nat_liberal``  A0 with the liberal window mode, made with spare cells
A1       ``build/autoharp_nat_a1``       A0 with the liberal window mode and the TIME_WAIT reopen
compact  ``build/autoharp_nat_compact``  A0 with the liberal window mode in logic, 15% less die area
=======  ==============================  ===============================================================

The liberal build ships in place of A1 if the TIME_WAIT change is not released. The
ports, the header link and the register map are given in the Autoharp-NAT interface.
These notes cover what you need to place the block and connect it. Unless a section
says otherwise, they describe A0 and its two respins.

Outline
-------

==============  ========================  ==========================================
Item            Size                      Derivation
==============  ========================  ==========================================
core            285.606 x 190.350 um      cells and macros at 53% utilization, 1.5:1
margin          2.16 um on every side     room for the pins and their access
die             289.926 x 194.670 um      core + 2 x 2.16 um, 56,440 um\ :sup:`2`
==============  ========================  ==========================================

The core was sized when the RTL froze and is fixed in the floorplan script, so A0,
the liberal build and A1 have this outline. The long side runs west to east. Place the block unrotated,
so that its west edge faces the parser. The block routes its signals on M2 to M7 and
uses M8 and M9 for its own grid, so route nothing over it. The LEF view carries the routing
obstructions.

Pins
----

Every signal pin lies on the die edge. Positions are pin centres in um from the
die's south-west corner, as placed by the floorplan script. The LEF view gives the
exact shapes.

=====  =====  =====  =========================================================  ===============
Edge   Layer  Pins   Ports, in order from south to north or west to east        Position
=====  =====  =====  =========================================================  ===============
west   M4     259    ``hdr_in_data[0]`` to ``hdr_in_data[127]``                 y 3.52 to 95.87
west   M4            ``hdr_in_valid``, ``hdr_in_first``, ``core_ready``         y 96.59 to 98.08
west   M4            ``hdr_in_data[128]`` to ``hdr_in_data[255]``               y 98.80 to 191.15
east   M4     269    ``hdr_out_data[0]`` to ``hdr_out_data[127]``               y 3.52 to 92.41
east   M4            ``hdr_out_valid``, ``hdr_out_first``,                      y 93.13 to 101.53
                     ``hdr_out_verdict[1:0]``, ``hdr_out_conn[8:0]``
east   M4            ``hdr_out_data[128]`` to ``hdr_out_data[255]``             y 102.25 to 191.15
north  M5     117    ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,              x 4.04 to 37.88
                     ``scan_out[8:0]``
north  M5            ``rst_core_n``, ``clk_core``                               x 139.16, 142.19
north  M5            ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,              x 244.76 to 285.66
                     ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
                     ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``,
                     ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
north  M5            ``rst_fabric_n``, ``clk_fabric``                           x 286.09, 286.52
=====  =====  =====  =========================================================  ===============

Buses run in bit order, lowest bit first. The header pins are spread evenly over the
core height, about 0.73 um apart on the west edge and 0.70 um on the east edge, and
the control bits of each link sit at the corridor between the macro rows. The scan
ports lie over the west band, ``clk_core`` and ``rst_core_n`` above the spine, where
the clock tree starts, and the AHB ports over the east band, where the AHB front end
sits. The south edge has no pins.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the block's
vertical M9 straps, 13 of each net, which run over the whole core height (y 2.15 to
192.52 um).

=======  =====  ========  ========  ==================================================
Net      Layer  Width     Pitch     Straps (x of the west edge)
=======  =====  ========  ========  ==================================================
``VSS``  M9     1.6 um    21.6 um   6.76 um, then every 21.6 um to 265.96 um
``VDD``  M9     1.6 um    21.6 um   10.36 um, then every 21.6 um to 269.56 um
=======  =====  ========  ========  ==================================================

Each ``VDD`` strap lies 2.0 um east of a ``VSS`` strap. Join your grid to every
strap. The block is designed for a static IR drop of at most 2% on each rail (14 mV
at 0.70 V), from its M9 pins down to its cells, with an estimated 4 mW in each of the
sixteen SRAMs. The drops of the chip grid and of the block add. The block takes the
whole 2% for itself, so the drop of your grid up to the block's pins must be budgeted
on top.

Clocks
------

================  ===========  ============================  ========================================
Clock             Frequency    Pin                           Logic
================  ===========  ============================  ========================================
``clk_core``      1.2 GHz      north edge, above the spine   header path, registers, engine
``clk_fabric``    500 MHz      north edge, north-east        AHB-Lite, asynchronous to ``clk_core``
================  ===========  ============================  ========================================

The block is timed with a setup uncertainty of 25 ps on ``clk_core`` and 60 ps on
``clk_fabric``, and 8 ps for hold on both. Your clock jitter must fit inside these
figures. In the ``scan_shift`` mode both clocks run at 100 MHz with 60 ps of setup
uncertainty.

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

Both clocks must run while either reset is asserted, because the core registers are
reset synchronously. At power-up ``clk_fabric`` must also run for at least three
cycles while ``rst_core_n`` is low, which clears the AHB handshake. The two resets
need no order. A fabric reset alone leaves the header path running. A core reset
alone drops the packets in flight, and the AHB side answers every transfer with ERROR
until it sees the core out of reset.

``rst_core_n`` is released through a two-stage synchronizer on ``clk_core``, so the
core leaves reset on the second or third ``clk_core`` edge after the pin rises.
``core_ready`` rises on that edge, so wait for it before you send a header. For the
next 256 cycles the key table is cleared and every packet is a MISS. The key table is
empty after a core reset, so firmware must install every connection again. The
fabric side stops answering ERROR at most 4 ``clk_fabric`` cycles after
``core_ready`` rises.

``rst_fabric_n`` must be released on a ``clk_fabric`` edge, as AHB requires, because
the block uses it as a synchronous reset. It is timed like the other AHB inputs.

Port timing
-----------

The budgets below are the part of each clock period that lies outside the block.
They count from the mean clock arrival at the block's registers. Every header input
goes straight into a register at the west edge, and every header output and
``core_ready`` comes straight from a register. The budgets assume that every input is
driven by a ``BUFx2_ASAP7_75t_R`` and that every output drives 4 fF, in both modes. A
longer wire or a weaker driver at the chip level comes out of your side of the
budget.

In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0 and have no budget.

=================  ===================================  ==============  ======  ======
Interface          Ports                                Clock           Input   Output
=================  ===================================  ==============  ======  ======
header in          ``hdr_in_*``                         ``clk_core``    375 ps
header out         ``hdr_out_*``, ``core_ready``        ``clk_core``            333 ps
AHB-Lite           ``ahb_*``, ``rst_fabric_n``          ``clk_fabric``  1.0 ns  1.0 ns
core scan chains   ``scan_in[7:0]``, ``scan_out[7:0]``  ``clk_core``    375 ps  333 ps
fabric scan chain  ``scan_in[8]``, ``scan_out[8]``      ``clk_fabric``  1.0 ns  1.0 ns
=================  ===================================  ==============  ======  ======

Every minimum delay is 0, so an input may change as early as the clock edge at the
block's registers, and an output may change right after it. The scan ports take
their clock's interface budgets in this mode, so that the first and last flop of a
chain meet the functional period. ``rst_core_n`` has no input delay. It may change at any time, and inside the block its path to the reset
synchronizer is held to 833 ps.

In the ``scan_shift`` mode ``scan_en``, ``scan_mode`` and ``rst_core_n`` are held at
1, and every other port takes 4.0 ns each way of the 10 ns period.

=================  =====================================================  ==============
Ports              Members                                                Clock
=================  =====================================================  ==============
core ports         ``hdr_in_*``, ``hdr_out_*``, ``core_ready``,           ``clk_core``
                   ``scan_in[7:0]``, ``scan_out[7:0]``
fabric ports       ``ahb_*``, ``rst_fabric_n``, ``scan_in[8]``,           ``clk_fabric``
                   ``scan_out[8]``
=================  =====================================================  ==============

In both modes each crossing between the clocks is bounded to 833 ps inside the block,
and its hold check is cut. These bounds concern the block alone.

Modes and scan
--------------

================  =============  ===========  ==============================================
Mode              ``scan_mode``  ``scan_en``  Use
================  =============  ===========  ==============================================
``func``          0              0            normal operation
``scan_shift``    1              1            shifting the chains, both clocks at 100 MHz
================  =============  ===========  ==============================================

Chain *i* shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 hold the core
flops and chain 8 the fabric flops.

=====  ==============  =====  ========
Chain  Clock           Flops  Inverts
=====  ==============  =====  ========
0      ``clk_core``    1,090  no
1      ``clk_core``    1,090  no
2      ``clk_core``    1,090  no
3      ``clk_core``    1,090  no
4      ``clk_core``    1,090  no
5      ``clk_core``    1,090  no
6      ``clk_core``    1,089  yes
7      ``clk_core``    1,089  yes
8      ``clk_fabric``  94     no
=====  ==============  =====  ========

The scan flops have only an inverted output, so a chain with an odd number of flops
inverts the data that it shifts. The chains are stitched by location after global
placement and then reordered by clock leaf after the clock tree, with their first
and last flops kept. The order of every flop is written to
``reports/scan_chains.csv`` in the build folder. The synchronizer flops are on no
chain. In ``scan_mode`` the core reset synchronizer is bypassed, so your tester drives
the core reset directly from ``rst_core_n``. The spare flops are on the chains in
every build, so the liberal window flop of A1 changes no chain length.

Spare cells
-----------

The spare cells of every build are listed in a spare-cell map, one row per cell with
its instance name, cell and centre in um. The clusters beside the tracker and the
control register decode are named ``spare_tracker_*`` and ``spare_ctrl_*``, and the
cells of each 25 um square ``spare_square_*``.

===========  ===============================================  ==============================================
Build        Command                                          Map
===========  ===============================================  ==============================================
A0           ``make spare-map``                               ``build/autoharp_nat/reports/spare_cells.csv``
A1           ``make spare-map-respin RESPIN=a1``              ``build/autoharp_nat_a1/reports/spare_cells.csv``
liberal      ``make spare-map-respin RESPIN=liberal``         ``build/autoharp_nat_liberal/reports/spare_cells.csv``
compact      ``make spare-map-compact``                       ``build/autoharp_nat_compact/reports/spare_cells.csv``
===========  ===============================================  ==============================================

The map of a respin adds the state of each spare (``spare``, ``used`` or ``tie``) and
the nets that its signal pins reach, scan and clock pins aside. A spare is ``used``
where these connections differ from A0's. Some spare flops of A0 already drive a hold
buffer on their scan link, and they stay ``spare``. The liberal build uses 14 spare
gates and one spare flop of A0's 1,131 spares, near the control register decode and in
three squares around it; A1 uses those and 5 gates of the tracker cluster, 19 gates and
one flop in all (runs r17 and r19). The maps of r19's builds, written again with the
comparison to A0, mark 15 and 20 cells as ``used``. A later metal-only change can use
any spare that the map of the revision it starts from lists as ``spare``.

Revisions
---------

A1 and the liberal build are metal-only changes of A0. Every layer up to and
including M1 is unchanged, and no cell is added, moved or resized. The ports, pin
positions, outline, supply straps, clock tree, scan chains and timing constraints are
those of A0, so the hand-off constraints and the notes above hold for all three.

====================================  ================  =====================  =====================
Behaviour                             A0                liberal                A1
====================================  ================  =====================  =====================
CTRL bit 2                            reads 0, ignores  LIBERAL, reset 0       LIBERAL, reset 0
                                      writes
out-of-window packet, LIBERAL clear   DROP_WINDOW       DROP_WINDOW            DROP_WINDOW
out-of-window packet, LIBERAL set     (no such bit)     FORWARD, rewritten     FORWARD, rewritten
DROP_WINDOW_CNT counts                DROP_WINDOW       packets that fail the  packets that fail the
                                      packets           window checks          window checks
SYN of the originator in TIME_WAIT    DROP_STATE        DROP_STATE             FORWARD, reopens the
                                                                               connection
====================================  ================  =====================  =====================

The reset value of CTRL is 0x0000_0001 in every build, so firmware written
for A0 runs unchanged as long as it writes 0 to CTRL bit 2. The exact rules,
including what a forwarded out-of-window packet commits and how a reopened
connection learns its windows, are in the Autoharp-NAT interface as the A1 patches
change it (sections TCP tracking and Registers).

Hand-off views
--------------

``make handoff`` writes the views of the three released builds to the ``handoff``
folder of each build folder (``build/autoharp_nat/handoff/`` for A0). ``make
handoff-a0``, ``make handoff-liberal`` and ``make handoff-a1`` write one build's views,
and ``make handoff-compact`` those of the compact derivative. A respin's
views need its final database, which make builds from A0's with the ECO scripts.

================================  ==========================================================
File                              Contents
================================  ==========================================================
``autoharp_nat.gds``              the full layout
``autoharp_nat.lef``              outline, pins and routing obstructions
``autoharp_nat_CORNER.lib``       a timing model for each corner (SS, TT and FF)
``autoharp_nat.v``                the final Verilog netlist, scan and spare cells included
``autoharp_nat_CORNER.spef``      the extracted parasitics for each corner
``autoharp_nat.MODE.sdc``         the constraints of each mode (``func``, ``scan_shift``)
================================  ==========================================================

The constraints stand alone. They are written by OpenSTA's ``write_sdc`` from the
committed constraints on the final layout, so every delay is a number and they read
no other file. A port delay counts from the clock arrival at a reference register,
named by ``-reference_pin`` as a clock pin of the hand-off netlist, and not from a
fixed latency, because the mean clock arrival differs between corners. The register
is the one nearest the mean at all three corners. The header of each file lists the
mean arrivals and the reference registers. ``write_sdc`` keeps no comments, so the reasons
for the case analysis and the exceptions are given in the committed constraints and
summarized in Port timing above. ``make handoff`` ends with a check that fails when a
hand-off constraint file sources a file, reads a Tcl variable, uses a command that is
not SDC or names a path outside the hand-off folder. ``make handoff-timing`` compares
the worst setup and hold slack of each corner, overall, from the inputs and to the
outputs, between the committed constraints on the final layout, the hand-off
constraints on the same layout and the hand-off constraints in plain OpenSTA on the
hand-off netlist and SPEF alone.

``make signoff`` builds the three released builds and the compact derivative with
their views from an empty build folder and signs each off. The README gives each build's sign-off verdict, the run and
commit that made it, and what is still open; treat the views of a build that is not
signed off as preliminary.

Compact derivative
------------------

``autoharp_nat_compact`` is the block for the DPU's next stepping. It is the A0 RTL
with the liberal window mode, synthesized and laid out as a new mask set in an
outline with 15% less die area than A0's. At the registers it behaves as the liberal
build in Revisions above, so CTRL bit 2 is LIBERAL and an originator's SYN in
TIME_WAIT is dropped. The TIME_WAIT reopen can follow as a metal-only change, because
the spare clusters beside the tracker and the control register decode are kept and
the tracker loop keeps its reserve.

The clocks, resets, modes, port names and port budgets are A0's, and the block is
signed off at A0's corners against A0's limits. Clocks, Resets, Port timing and Modes
and scan above therefore hold for the derivative. Its cells, placement and scan
chains are its own, so the chain lengths and the spare cells are those of its own
reports (``reports/scan_chains.csv`` and ``reports/spare_cells.csv`` in its build
folder). The chains keep A0's number, clocks and ports.

Outline
~~~~~~~

==============  ========================  ==============================================
Item            Size                      Derivation
==============  ========================  ==============================================
core            242.082 x 190.350 um      4,483 sites of 0.054 um at A0's height
margin          2.16 um on every side     as A0
die             246.402 x 194.670 um      core + 2 x 2.16 um, 47,967 um\ :sup:`2`
==============  ========================  ==============================================

The LEF view gives the die as its size (246.402 by 194.670 um). The height is A0's
and the block is 43.524 um narrower. As with A0, the long side runs west to east,
the block is placed unrotated with its west edge facing the parser, and nothing is
routed over it.

Pins
~~~~

The west and east edges are unchanged. Every header pin, ``core_ready`` among them,
lies at the position given in Pins above, so the parser and deparser connect as they
do to A0.

The north edge keeps A0's 117 pins, their layer (M5), their groups and their order,
but the bands beneath the groups are narrower, so the groups are packed more
closely. The floorplan script spreads each group evenly over the segment below.

=====  ==================================================  =====================  =============
Group  Ports, in order from west to east                   Segment                Spacing
=====  ==================================================  =====================  =============
scan   ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,       west band,             about 0.78 um
       ``scan_out[8:0]``                                   x 3.16 to 18.76 um     (A0 1.78 um)
core   ``rst_core_n``, ``clk_core``                        spine,                 3 um, as A0
                                                           x 117.64 to 123.64 um
AHB    ``ahb_*`` in A0's order, ``rst_fabric_n``,          east band,             about 0.20 um
       ``clk_fabric``                                      x 224.52 to 243.24 um  (A0 0.44 um)
=====  ==================================================  =====================  =============

The spine lies 20.03 um further west than in A0, so ``clk_core`` and ``rst_core_n``
move west by the same amount. The LEF view gives the exact pin positions and shapes.

Power
~~~~~

The supply pins are vertical M9 straps of A0's width, pitch and offset, 11 of each
net over the whole core height, where A0 has 13. They stand at the positions of A0's
eleven westernmost straps of each net.

=======  =====  ========  ========  ==================================================
Net      Layer  Width     Pitch     Straps (x of the west edge)
=======  =====  ========  ========  ==================================================
``VSS``  M9     1.6 um    21.6 um   6.76 um, then every 21.6 um to 222.76 um
``VDD``  M9     1.6 um    21.6 um   10.36 um, then every 21.6 um to 226.36 um
=======  =====  ========  ========  ==================================================

Join your grid to every strap. The static drop limit of 2% on each rail and the
estimate of 4 mW in each SRAM are A0's, and the block takes the whole 2% for itself.
The derivative draws A0's power from a smaller area, so its grid adds a VDD and VSS
pair of M5 straps beside each macro in the channels, the spine and the bands. Nothing
changes for you at the M9 pins.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-compact`` writes the derivative's views to
``build/autoharp_nat_compact/handoff/``. The files have A0's names and are of the
same kinds: the GDS, the LEF, a Liberty view for each of SS, TT and FF (each written in a session
of its own), the SPEF of each corner, the netlist and one stand-alone SDC for each
mode. The cell in every view is named ``autoharp_nat`` as in A0, so a chip uses either
A0's views or the derivative's, not both. ``make handoff-compact`` ends with the same
check of the hand-off constraints as A0's, and the timing comparison of the hand-off
constraints is one of the derivative's own checks.

The SRAM model is typical only, so the figures that rest on it are estimates, as in
Known limitations below. These are the SRAM arcs of the SS and FF views, which are
derated from the typical view, and the SRAM power in the drop analysis. The
derivative's measured figures and its sign-off verdict are given with its run in the
README; it is signed off in release run r29 at commit 4bc22e1 (release 1.1).

Known limitations
-----------------

* The platform gives the SRAMs a typical view only, which is used at every corner
  with a derate of 10%. Every figure that includes an SRAM's timing or power is
  therefore an estimate: the arcs of the Liberty views at SS and FF that pass through
  a macro, the power and the IR drop, which assume about 4 mW for each SRAM.
* The Liberty views are timing models. Hold across the block boundary is best
  checked flat, with the netlist, the constraints and the SPEF of each corner.
* The connection record memory is not cleared by a reset. Its contents are never
  used before an INSERT has written them.
* A row of the connection table holds the connections with equal bit 8 of CONN.
  Under unbroken line-rate traffic on one row, a RECORD_READ of a connection of that
  row, and every INSERT while a seed of that row is pending, end with BUSY until the
  row has a free cycle. Firmware can DELETE the connection that it installed last to
  release the seed.
