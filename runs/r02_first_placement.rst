r02: first placement on the planned floorplan
=============================================

``make place`` at commit fc8d4f3, 8 threads. The floorplan, grid and
placement stages ran on the netlist of r01.

Floorplan
---------

The core is sized from 53% utilization of cells and macros over the core at
1.5:1. With 6,183 um2 of cells and 22,472 um2 of macros, the core target is
54,056 um2, and after snapping to rows and sites the core is 284.7 x 189.8 um
(aspect 1.500). From west to east: a 37.3 um input band, two key-table pairs of
47.44 um, the 14 um spine, two record pairs and a 43.7 um output band. The
corridor between the macro rows is 21.8 um.

Results
-------

From ``reports/4_place.rpt``::

    placed cells: 42794
    tap cells: 10023
    cell area um2: 6429.7
    utilization pct: 53.46
    worst slack max -0.3

Global routing on M2 to M7 finished with no overflow (M3 highest at 19.7%).
The worst path is in the tracker loop::

    Startpoint: u_tracker.t1_dir_reg
    Endpoint: u_tracker.t2_in_window_reg
    ...
                              -0.3   slack (VIOLATED)

The direction bit selects the receiver's fields for the window checks, so it
fans out to about 400 loads before the 32-bit compares. The slack is within 5%
of the period, which is enough for the trial netlist. The tracker loop still
needs 120 ps of margin for the metal-only change of the respin, so the loop is
being restructured next.

Not checked
-----------

Hold, the scan mode and routed parasitics were not looked at. Clocks were
ideal, so port skew and SRAM hold are not known yet.
