ECO stage with held wiring: trial on r19's A0
=============================================

The ECO stage (``flow/eco.tcl``) destroys the wires of the nets whose pins changed or
moved and runs one ``detailed_route`` in its session. That route starts with passes over
the whole die: 17 min 43 s at 12 threads and 32.4 GB in r19, for 211 nets. The respin
scripts route only their touched nets, in sessions of their own, with every other net
held as special wiring (``eco/eco_route.tcl``). This trial gave the ECO stage the same
route and ran it on a copy of r19's routed A0 database, at 4 threads. The trial code is
not part of the flow.

How it ran
----------

The stage wrote its database, an access session found pin access on the unchanged
layout, and a route session held every other net as special wiring, routed the 211
nets and wrote their wires, which the stage copied back before fill and extraction. The
respin scripts' Tcl placement of V1 vias on new pins took 35 minutes for the first 476
of about 1,300 pins and was switched off for the stage, leaving the new pins to pin
access. A first run let the route session make its own global route; a second kept the
guides of the stage's incremental global route.

==================================  ===================  ===================  ===================
Figure                              own global route     kept guides          r19 (whole route)
==================================  ===================  ===================  ===================
ECO session, wall time              18 min 47 s          19 min 9 s (access   route alone 17 min
                                                         3.5, route 13)       43 s at 12 threads
peak memory of one session          14.7 GB              14.6 GB              32.4 GB
nets routed, violations, unrouted   211, 0, 0            211, 0, 0            211, 0
SS setup after the ECO              -13.1 ps             +1.5 ps              +5.3 ps
SS setup after the final stage      -13.1 ps             +1.5 ps              +5.8 ps
sign-off ``routing``                FAIL, 33 corner      FAIL, 31 corner      passes
                                    spacing (4 M2,       spacing (7 M2,
                                    29 M3)               24 M3)
==================================  ===================  ===================  ===================

The first run lost setup in its own global route, which put 61 um of a 96 um net on M5
where the whole route had used M6 and M7 (41 ps of wire delay in place of 20). Keeping
the guides removed that. Both runs left corner-spacing markers that the router's own
checker flags and that the input database does not have: the route session keeps clear
of held wires by plain spacing, not by the corner rule, as the respins found in r18.

Why it is not used
------------------

The respin scripts repair such markers by checking the rules in the window of the
changed nets and routing again with keep-outs. For 211 nets spread over the block the
window is the whole die: one check took 4 min 13 s and 21.7 GB at 4 threads, and each
further round routes all 211 nets again (about 16 min at 4 threads). The route session's
own detailed route also sweeps the whole die (13 min at 4 threads). The held route
therefore halves the memory of the ECO stage but does not bring its time down to
minutes for a repair of this spread, and it is not clean without the rounds. The stage
keeps its whole route, and the item stays open (``eco_routing`` in ``signoff/pending``).

Not run: the held route with the rule-check rounds end to end, and its slack check at
sign-off.
