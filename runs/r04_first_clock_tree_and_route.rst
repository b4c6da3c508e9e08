r04: first clock tree and routing attempt
=========================================

The clock tree and routing stages were run by hand on a copy of the placed
database of commit fc8d4f3 (``build/pnr``), 8 threads, to try the new scripts.

Clock tree
----------

The tree starts at a BUFx24 root where the spine meets the corridor (141.3,
97.0 um). The 16 SRAM clock pins were taken off the net before the tree and hung
on register leaves 3 to 8 um away after it.

=====================================  ===========  ========  ========  ========
Point                                  SS setup     SS hold   FF setup  FF hold
=====================================  ===========  ========  ========  ========
after the tree, before repair          -64.7        -76.6     +156.1    -62.9
after the tree's repair                -2.7         +6.0      +184.1    -1.0
global route                           -67.8        -61.2     +195.4    -123.5
after repair at global route           -36.2        +4.3      +189.4    -5.6
=====================================  ===========  ========  ========  ========

The insertion delay of ``clk_core`` was about 510 ps at SS with about 85 ps of
skew across registers. The tree builder treats the 15 clock gates as macro
sinks and balanced them by a chain of 11 BUFx16f (about 220 ps) on the ungated
tree, and it added 521 dummy loads.

Routing
-------

Global routing finished with no overflow (M2 19%, M3 21%, M6 18%, M7 1.2%).
Detailed routing was stopped about 30% into its first pass, when its memory
had reached 20.5 GB while other runs shared the machine. No routed database was
written by this run.

What followed
-------------

The clock tree is being reworked for a shorter insertion delay and for the port
registers, which must lie within 41.7 ps of the mean arrival. The complete flow
is run from a clean worktree with no other large run beside detailed routing.
