r23: the derivative's clock-pin slew, SRAMs per leaf and the ECO's held registers
===================================================================================

Run r23 is a trial of the derivative's layout from the clock tree on, in a clean clone
with its own build folder, which started as a copy of release run r22's derivative
(synthesis, floorplan, grid and placement equal, so their stages were not run again).
Each part ran ``make signoff-compact THREADS=12`` or ``make compact-gds THREADS=12``
at the commit named, and make redid only the stages whose inputs had changed. The
clone had no copy of the locked limits beside it, so sign-off reported ``lock`` as not
applicable there; every other check ran.

The failure in r22
------------------

r22's derivative failed sign-off on the clock-pin slew only: 64.7 ps at TT against the
60 ps limit on ``u_ctrl.u_engine.path_way_q[3]_reg/CLK``, 10 of 8,848 clock pins over.
A session with the TT views and sign-off's TT parasitics of r22 showed the leaf::

    net clknet_leaf_8_clk_core_root9365_regs  driver BUFx12f, 21 loads
      Pin capacitance: 56.53-58.94   Wire capacitance: 4.08   Total capacitance: 60.61-63.01
      u_key_table.g_way[2].g_bank[0].u_sram.u_macro/clk   25.00 fF
      u_key_table.g_way[2].g_bank[1].u_sram.u_macro/clk   25.00 fF
      18 flops and one tree dummy load                      0.34-0.62 fF each

The clock-tree stage hangs each SRAM's clock pin on the nearest register leaf after the
tree is built. In the narrower bands both SRAMs of key-table pair 2 (clock pins at
x = 36.5 and 50.5 um) stood nearest to the one leaf at x = 44.2 um, 8.2 and 7.4 um
away. Every other leaf with an SRAM holds one, in the derivative (33.8 to 46.0 ps at TT)
and in A0 (34.1 to 58.4 ps).

Part 1: one SRAM per leaf (commit 78631c7)
------------------------------------------

``CTS_SRAMS_PER_LEAF=1`` hangs the SRAMs nearest pair first, and an SRAM whose nearest
leaf is full goes to the nearest one with room::

    u_key_table.g_way\[2\].g_bank\[1\].u_sram.u_macro  on clknet_leaf_8_clk_core_root9365_regs        7.4 um
    u_key_table.g_way\[2\].g_bank\[0\].u_sram.u_macro  on clknet_leaf_5_clk_core_root9365_regs        8.6 um, nearest leaf full at 8.2 um
    Hung 16 SRAMs on 16 leaves, at most 1 each

==========================  ==========================  ==========================
Stage (SS setup / FF hold)  r22                         r23 part 1
==========================  ==========================  ==========================
clock tree, after repair    +0.2 / -11.7 ps             +0.2 / -11.7 ps
global route, after repair  -0.4 / +10.0 ps             -42.6 / +10.1 ps
routed, before the ECO      -34.9 / -4.7 ps             -39.7 / -4.5 ps
detailed route              20 min 33 s, 0 violations   20 min 53 s, 0 violations
ECO stage                   34 added, 26 resized,       11 added, 43 resized,
                            160 nets, 14 min 56 s       146 nets, 15 min 14 s
after the ECO               +5.1 / +1.5 ps              +3.9 / +5.4 ps
==========================  ==========================  ==========================

The global route's worst paths ran from ``rec_conn[7]_reg`` through ``place5646``, a
BUFx2 driving 23 loads (173 ps at SS), into ``u_tracker.t1_older[*]``; the ECO's
repair on the extracted wires took them to +3.9 ps. Sign-off, all but ``lock``::

    OPEN  clocks       14 of 16 items passed, 380 s
            fail slew/func/TT: 61.912 ps (at most 60), u_conn_table.c6_conn[1]_reg/CLK; 3 of 8848 pins over
    SIGNOFF OPEN autoharp_nat_compact (not signed off): 27 passed; open: clocks

Leaf 8 now reads 40.8 ps, but another leaf failed. Leaf 156 has the same 21 loads as in
r22, and its far flops read 40.7 ps at TT on the routed database and 61.9 ps after the
ECO stage (the flow's own extraction of each, with the TT views). The ECO's setup
repair had resized ``seed_conn[1]_reg`` on that leaf from SDFHx1 to SDFHx4, so the
stage routed the leaf again, and the router gave it a longer chain to its far flops:
2,041 against 1,955 ohm in all and 2.0 against 1.3 fF of coupling, with the driver's
own slew unchanged (37.0 against 36.1 ps). Of the 18 registers that the repair changed,
nine changed size and nine only their Vt; each of them had its clock leaf routed again.

Part 2: registers held in the ECO's setup repair (commit 43b824e)
-----------------------------------------------------------------

``ECO_KEEP_REGISTERS=1`` puts registers and macros under ``set_dont_touch`` for the
setup repair and frees them again for hold repair. A first trial of the repair (no
route) held them through hold repair too, which stopped with RSZ-3009, since hold
repair buffers at a register's output::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'delay_data\[2008\]_reg/QN'.

Trials of the repair alone on part 1's routed database, each ending where the stage
would start its route (new nets without parasitics):

==============================  ======================================  ================
ECO repair                      cells changed                           estimated SS
==============================  ======================================  ================
registers free, margin 5 ps     51 resized (11 up, 40 in Vt), 1 cloned  +5.9 ps
registers held, margin 5 ps     28 resized (6 up, 22 in Vt), 2 cloned   +5.9 ps
registers held, margin 15 ps    80 resized (16 up, 64 in Vt), 2 cloned  +15.3 ps
registers held, margin 25 ps    163 resized (42 up, 121 in Vt), 3       +25.1 ps
                                cloned
==============================  ======================================  ================

The whole ECO stage with the registers held and A0's margin of 5 ps, on part 1's routed
database::

    ECO: 8864 registers held in the setup repair
    ECO: 12 cells added, 25 resized, 0 moved, 97 nets routed again; detailed route runs: 1, nets routed in all: 97
    after ECO        SS  setup    -4.4 ps  tns     -12.8 ps  hold    16.6 ps  hold tns       0.0 ps
    after ECO        FF  setup   222.0 ps  tns       0.0 ps  hold     5.3 ps  hold tns       0.0 ps

The route took 16 min 43 s at a peak of 27.6 GB. No clock leaf was routed again for a
register, and the worst clock pin at TT read 46.4 ps (``bus_addr[5]_reg/CLK``, the
flow's extraction with the TT views). Setup missed by 4.4 ps on five
``u_tracker.t1_older[*]`` endpoints: the repair had seen its new nets without
parasitics, and the estimated +5.9 ps lost 10.3 ps once they were routed, where the
free repair of part 1 lost 2.0 ps. In r22 and part 1 the flow's figure after the ECO
equalled sign-off's to 0.1 ps, so this setting was not carried into a release.
Release run r24 at 43b824e, started at 05:45, was stopped at 06:11 during A0's detailed
route because of it.

Part 3: a setup margin of 25 ps (commit 95564c7)
------------------------------------------------

``ECO_SETUP_MARGIN=25`` with the registers held, the ECO stage on the same routed
database.
The repair resized 140 cells and added 13, and 394 nets were to be routed again. The
machine was shut down while this stage's detailed route ran, and the trial's result was
lost with its build folder. The setting was carried into the release run at 95564c7
without a routed trial; its figures are in that run's record.
