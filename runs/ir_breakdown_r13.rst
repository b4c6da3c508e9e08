r13: static drop by layer
=========================

The r13 sign-off put the worst static drop at 13.0 mV on VDD (1.86%) and 13.6 mV on
VSS (1.94%), both under the clock buffers at (214.5, 127.0) um. Its record could not say
which part of the grid causes this, because the voltage file holds only the cells' pins.
This record splits both drops by layer and via level along the path that carries the
current to the worst pin.

What was run
------------

``make ir-breakdown SIGNOFF_DIR=/var/cache/autoharp/signoff_r13pre`` at commit f6e99ab
reads the sign-off's ``ir/VDD.*`` and ``ir/VSS.*``, ``layout/final.def`` and the kit's
tech and SRAM LEF. Both nets ran side by side in 52 s, at about 0.9 GB each.

The current file gives each resistor of the analysed grid with its two nodes and its
current, but no resistance. The script derives each resistance as the analysis does:

- A wire segment is the sheet resistance from the analysis script (M1 1.268, M2
  0.832, M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401 ohm per square) times its length
  over the width of the grid shape that holds both of its nodes. The shapes come from
  the DEF's special wiring and, for the SRAM's M4 pins, from the kit's LEF.
- A via pair is the cut resistance (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3
  ohm) divided by the cuts that the analysis merged into it. A via smaller than the
  merge pitch is a single node with all of its cuts. The kit's cut classes count a V5
  bar of 24 x 288 nm as 8 cuts. In the larger arrays (the V1 rows, V7 and V8) each cut
  goes to the node that absorbed it.

Every segment found its shape, and every via pair received at least one cut, with no cut
left over. The drop at each node is the smallest sum of I*R over any route from the M9
feed, because a route that follows the current sums to exactly the drop and any other
route sums to more. Three results show that the resistances are the analysis's own:

- Every segment drops I*R between its two nodes, within 0.60 uV on VDD (1,025,650
  segments) and 0.86 uV on VSS (1,023,753).
- On all 803,911 rail pins the drop agrees with the voltage file to 1.5 uV (median 0.3
  uV), within the rounding of the two files. The 16 SRAM pins sit off the rails and are
  left out of this comparison.
- The path sums meet the tool's worst drop (below).

From the worst node the path steps back each time to the neighbour that delivers the
most current. Because V1 joins the M1 and M2 rails every 36 nm, other paths carry current
too. They give the same sum and split it differently over M1, V1 and M2. For that reason,
use the sum of the rails and not the M1 or M2 figure alone.

Budget
------

====================  ========  =====  ========  =====
Part                  VDD (mV)  %      VSS (mV)  %
====================  ========  =====  ========  =====
Rails M1, V1, M2      8.517     65.3   8.947     65.8
Via stacks V2 to V4   1.931     14.8   2.264     16.6
M5, V5, M6            0.554     4.2    0.522     3.8
M7 and V6             1.192     9.1    1.330     9.8
M8, M9, V7, V8        0.847     6.5    0.542     4.0
Macro feed            0         0      0         0
Sum                   13.041           13.606
Tool (voltage file)   13.041           13.605
====================  ========  =====  ========  =====

By layer, with the M1 and V1 part included in the rails as explained above:

=====  ========  ========
Part   VDD (mV)  VSS (mV)
=====  ========  ========
V1     0.100     0.100
M2     8.418     8.847
V2     0.547     0.642
V3     0.821     0.962
V4     0.563     0.660
V5     0.107     0.107
M6     0.447     0.416
V6     0.051     0.056
M7     1.141     1.274
V7     0.034     0.053
M8     0.760     0.421
V8     0.052     0.068
=====  ========  ========

M9 adds nothing, because the whole of every M9 strap is the feed. The sums pass the
script's 1% check against the tool::

    sum 13.041 mV, tool 13.041 mV (voltage file, VDD.log 13.0 mV), +0.00% against a tolerance of 1.0%
    sum 13.606 mV, tool 13.605 mV (voltage file, VSS.log 13.6 mV), +0.00% against a tolerance of 1.0%

Dominant segments
-----------------

Two thirds of the drop lies in the M2 rail at the worst pin. The pin is on the rail at
y 127.17 um (VSS 126.90 um), 0.6 um east of the halo of the SRAM
``u_conn_table.g_row[0].g_col[1]`` (x 196.1 to 212.8 um, halo to 213.9 um). The core M5
strap that would stand at x 213.25 um (VSS 213.06 um) exists only between the two macro
rows (y 87.7 to 107.2 um), so the first stack on this rail is at x 218.65 um (VSS
218.46 um). On VDD, 4.1 um of rail (19 M2 segments of 9.98 ohm each) carry 0.03 to 0.06
mA to the header-delay clock buffers at the rail's west end. Each segment drops 0.33 to
0.56 mV, and the largest drops are nearest the stack::

    M2  M2 (218.286, 127.170) - M2 (218.502, 127.170)  0.0556 mA  9.984 ohm  0.555 mV

That stack is the next largest part. It carries 0.095 mA (VSS 0.112 mA) through V2 (3
cuts), V3 (2 cuts) and V4 (2 cuts), 20.2 ohm in all. V3 is the largest single
resistance on the path::

    V3  M3 (218.652, 127.170) - M4 (218.652, 127.170)  0.0955 mA  8.600 ohm  0.821 mV

M7 follows, with one strap segment each: 5.4 um at 0.150 mA on VDD (0.60 mV) and 4.1 um
at 0.278 mA on VSS (0.84 mV). The M8 strap into the feed adds 0.72 mV on VDD. Each of
V5 to V8 stays at or below 0.11 mV.

The macro feed is on neither path. The SRAM pins themselves are at most 3.14 mV (VDD)
and 3.18 mV (VSS) from the supply, both on ``u_conn_table.g_row[0].g_col[1]``. The
budget therefore points at the rail stub west of the first strap in the macro channels
and at its stack, not at the upper straps. A strap or via stack within that stub was not
tried here.

Checks
------

``make ir-breakdown-fault`` copies the folder to /tmp with ``VDD.current.csv`` cut in
the middle of a line, and the script refuses it::

    ir_breakdown: FAIL /tmp/ir_breakdown_fault.d638149z/ir/VDD.current.csv line 516000: unparsed 'M1,246.8520,18.0900,M2,246.8520,18.0900,2.858e-'
    fault case: the truncated copy is rejected, as it must be

A copy cut at a line boundary (the first 600,000 lines) was refused by hand because the
feed could not be reached (``no node of the network lies in a source box``). A folder
without an ``ir`` folder was refused with ``missing file``.

The sum alone does not catch a resistance that is set too high. With the M2 sheet
resistance raised from 0.832 to 0.9 ohm in a copy of ``VDD.tcl``, the path moved to M1
and still summed to 13.041 mV. The segment check refused it::

    ir_breakdown: FAIL VDD: 27002 segments drop other than I*R between their nodes (M1 368, V1 1866, M2 24767, V4 1)

Not checked
-----------

- Only this one sign-off folder was read. The macro-feed parts (the SRAM's M4 pins and
  their V4) got their widths and cuts but were on no path.
- The merge pitch of ten routing pitches and the order in which merged nodes are kept
  follow the source of OpenROAD's power-grid analysis. They fit this layout exactly (no
  cut without a node pair), but another OpenROAD release may change them. If it does,
  the cut counts, the segment check and the pin comparison will show it.
- Only the macro orientations N, S, FN and FS are read, and via definitions with
  ORIGIN, OFFSET or PATTERN, or special wiring given as RECT or POLYGON, are refused
  rather than read.
