r06: reworked clock tree on the current placement
=================================================

``make cts BUILD_DIR=build/fix`` (4 threads) with the clock-tree script of commit
c66a1ee, on the placement of r05. The same script was first compared against the
tree of commit e1788dd on that commit's placement.

Cause
-----

The first tree (r04) had about 525 ps of mean insertion at SS. The port driver of
the constraints (BUFx2) took 79 ps on the spine wire and reached the root buffer
with a 153 ps slew, and the ICGx1 gates added 93 to 125 ps with slews of up to
261 ps on their gated nets. The tree builder matched them with a chain of
BUFx16f on the ungated tree.

Fix
---

A BUFx24 at the ``clk_core`` pin drives the spine, the 15 clock gates are
ICGx4, and any register left more than 50 um from its leaf buffer is moved to
the nearest leaf. The SRAM clock pins are still hung on register leaves after
the tree.

On the placement of e1788dd:

==============================================  ==================  ==================
Figure                                          before              after
==============================================  ==================  ==================
SS insertion min / mean / max (ps)              490 / 525 / 567     403 / 434 / 458
SS skew (ps)                                    76.8                55.0
worst port register from the mean, SS / FF      21.3 / 22.9         16.9 / 11.8
worst register clock slew at TT (ps)            67.6                51.1
SS setup / SS hold / FF hold after repair (ps)  -1.2 / -0.5 / -4.0  +1.4 / +2.7 / -2.4
==============================================  ==================  ==================

On the placement of r05, from ``reports/5_cts.rpt``::

    after repair   SS  setup     1.4 ps  tns       0.0 ps  hold     6.2 ps
    after repair   FF  setup   194.0 ps  tns       0.0 ps  hold     0.6 ps

The block then holds 49,495 cells besides taps, endcaps and macros, so
``NUM_WAYS`` = 4 stays nearest the 50,000 of the plan before the routing repairs.
The setup slack includes the 120 ps loop margin that repair sees.

What failed or went unchecked
-----------------------------

``scripts/clock_report.tcl`` on this database fails one port register: the
spare flop at the head of scan chain 5 lies 48.2 ps from the mean at SS (45.7 ps
at FF) against 41.7 ps, since it became a port register when the scan inputs got
port delays in r05. The clock pin of one ICGx4 (``u_conn_table.u_record_gate``)
had 65.2 ps of slew at TT in the comparison run, over the 60 ps of the sign-off.
Neither was fixed in this run.
