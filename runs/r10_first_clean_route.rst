r10: first detailed route to zero violations, lost at fill
==========================================================

``make gds BUILD_DIR=... THREADS=8`` in a clean worktree of commit ad8e36b, from
synthesis: ports kept as buses, ``core_ready`` driven by the reset synchronizer's
second stage, and the grid, density and routing settings of r09.

Results
-------

Placement: 45,801 cells, 53.78% utilization, worst setup -7.8 ps at SS with ideal
clocks. After the clock tree and its repair: setup +0.5 ps at SS (with the loop
margin), hold -0.9 ps at FF. Global routing had no overflow (M2 26.9%, M3 27.0%).
Setup on global-route parasitics was -140.5 ps with the loop margin, and repair
reached +0.1 ps, but the legalization after it moved cells by up to 18.4 um, and
the incremental route then read -67.9 ps setup and -66.2 ps hold at FF.

Detailed routing converged::

    iteration    violations   elapsed
    0            11,933       33 min
    1             1,043       36 min
    2               608       12 min
    3                15        4 min
    4 to 6        1, 1, 0      5 min

The whole detailed route took 1 h 29 min at 8 threads and a peak of 19.2 GB,
partly on a shared machine. The M2 violations of r07 (15,637 after the first pass)
fell to 11,933 and then cleared, so the grid and density changes of r09 are kept.

Failure
-------

``filler_placement`` then stopped with ``DPL-0050 No fillers found for RVTN``: the
gaps next to RVT cells need RVT fillers, and the list named only LVT fillers. The
script wrote its database only at the end, so the routed design was lost. The fill
now takes all three threshold flavours, and the database is written right after
detailed routing (``6_2_drt.odb``) as well.
