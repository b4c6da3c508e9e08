r05: spare flops on the clock and the chains, scan port budgets
================================================================

The CI's early check on the placed database of commit 983314b failed, although
placement itself was clean. ``make place BUILD_DIR=build/fix`` (4 threads) was
then rerun with the fix, and the early check was repeated on its database.

Cause
-----

The early check printed::

    fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0], ...
    fail clock/func: 87 register clock pins have no clock: spare_ctrl_flop_0/CLK, ...
    fail paths: 2 of 10 exceptions match no path in any mode: set_false_path at
         constraints/autoharp_nat.func.sdc:74, set_false_path at ...:76

The spare flops were placed with their clock pins open, so no mode clocked them.
The functional constraints cut the scan ports with false paths instead of giving
them port delays, and with ``scan_en`` held at 0 those false paths matched nothing.

Fix
---

Spare flops now take ``clk_core`` and ``scan_en`` when they are placed, only
their D is tied, and the stitcher puts them on the core chains. A flop that the
respin adds therefore already has a clock leaf and a chain position. In the
functional mode the scan ports take the budgets of their clock's interface (375
and 333 ps for the core chains, 1.0 ns for the fabric chain), and the sign-off
configuration states the same budgets for them.

========================================  ================  ================
Figure                                    983314b (CI)      1eac39b (build/fix)
========================================  ================  ================
early check                               FAIL              PARTIAL, all judged items pass
placed cells                              45,370            45,385
utilization                               53.70%            53.70%
WNS at SS, ideal clocks, loop margin      +0.2 ps           +0.2 ps
WNS at SS, ideal clocks, plain            not measured      +7.3 ps
tracker loop paths at SS                  not measured      +123.4 ps
core chain length                         1,079 to 1,080    1,090 to 1,091
spare cells                               2.51%             2.49%
========================================  ================  ================

The floorplan check, the spare-cell check, the early check and the scan shift
simulation pass on the new database. The shift simulation first failed with
``-87 scan flops are on no chain``, because it still left the spare flops out of
its count, and was corrected to count every scan flop.
