r01: first synthesis and the size estimate
==========================================

The whole block was synthesized at full size with ``NUM_WAYS`` = 4 (``make
synth`` at commit fc8d4f3). This run fixes the mapping scripts and gives the
first cell count, from which the way count is set.

Mapping
-------

The stock carry map gave ripple adders in the tracker and the rewrite unit, and
the default ABC script mapped for area. Both were compared on an earlier snapshot
of the same RTL, timed in OpenSTA at SS with ideal clocks and no wires:

================================================  =========  ===========
Mapping                                           WNS (ps)   Total cells
================================================  =========  ===========
stock carry map, default ABC script               -551       39,941
Kogge-Stone carry map, default ABC script         -352       40,319
Kogge-Stone carry map, own delay ABC script       +39        41,915
Han-Carlson carry map, own delay ABC script       +42        41,360
================================================  =========  ===========

The Han-Carlson map with the delay script was kept, because it meets the period
with the fewest cells.

Counts
------

From ``reports/synth_summary.txt``::

    total cells          40731
    logic cells          37959 (without buffers and ties)
    flops                8700 (8691 scan)
    clock gates          15
    standard cell area   6183.0 um2
    LVT cells            40700 (100.0% of standard cells)

A second synthesis with ``NUM_WAYS`` = 3 on a snapshot a few minutes older gave
39,790 cells, so a way costs about 1,500 cells.

Way count
---------

The target counts placed cells. Placement (r02) added about 2,000 repair
buffers. The back end still adds the clock tree (about 1,000 cells), hold
buffers on the SRAM inputs and on the flops (2,000 to 6,000, since each pair of
macros shares its address and write data) and the spare cells (2% of instances,
about 1,000). That puts four ways at 47,000 to 51,000 placed cells and three
ways at 44,000 to 49,000, so ``NUM_WAYS`` stays at 4. The count after the clock
tree and hold repair will confirm it.

Not checked
-----------

Fast-corner timing and the scan mode were not looked at in this run.
