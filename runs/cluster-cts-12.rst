cluster-cts-12: partition taps trimmed again on the router's estimate
=====================================================================

cluster-cts-11 met the global-route gate's timing floors with clock wires
repeated every 35 um, but ``u_forest3``'s reference register lay +37.5 ps
(SS) and +45.2 ps (FF) from the top's registers at its ports, because the
tree stage had placed its tap on the placement estimate and global route
put the tap's pin 37 ps later. Every partition came out late on the
router's estimate, by 8 to 45 ps.

The fix trims the taps once more after global route, on the router's
layer-aware estimate. A late partition first loses the delay buffers after
its tap, then its own branch (the buffers from its pin up to the first
tree net with other loads) moves one net up the tree. An early partition
gets a delay buffer after its tap. Each edit is routed incrementally and
kept only if it lowers the larger offset of SS and FF. Repair runs in a
second session, because after the edits ``repair_timing`` stopped with
``[ERROR EST-0104] inconsistent parasitics state`` in the same session.
The run took the global-route step of commit 9156091 (``grt_clock.tcl``,
``grt_review.tcl``) on cluster-cts-11's tree-stage database, in a development
clone with ``CLUSTER_VARIANT=w35`` and the 35 um settings on the command
line, at 8 threads. The tree stage's database was kept as it was, since
9156091's config gives the same 35 um values that cluster-cts-11 had on its
command line. Stage times: stock global route and repair 964 s, retrim
253 s, repair and review 160 s.

The retrim's own lines::

    u_forest0 on the router's estimate: offsets WC +15.4, BC +15.8 ps, edits {up}, now WC -3.0, BC +4.6 ps
    u_forest1 on the router's estimate: offsets WC +9.5, BC +8.4 ps, edits {-delay}, now WC -8.1, BC -2.3 ps
    u_forest2 on the router's estimate: offsets WC +7.7, BC +17.6 ps, edits {up}, now WC -9.5, BC +7.1 ps
    u_forest3 on the router's estimate: offsets WC +35.7, BC +44.3 ps, edits {up up up}, now WC -16.6, BC +12.5 ps

The second repair found 52 setup and 39 hold endpoints and added 29 hold
buffers. Gate and own clock report on the global route's SPEF::

    global route overflow: 0
    setup WC: -1.6 ps (floor -25.0)
    hold WC: 18.3 ps (floor -5.0)
    setup BC: 181.4 ps (floor -25.0)
    hold BC: 9.8 ps (floor -5.0)
    u_forest0  offset  -1.6 (SS)   +5.3 (FF)
    u_forest1  offset  -6.7 (SS)   -1.6 (FF)
    u_forest2  offset  -7.8 (SS)   +8.0 (FF)
    u_forest3  offset -14.6 (SS)  +13.4 (FF)
    clock report rse_cluster SS: PASS
    clock report rse_cluster FF: PASS

=====================================  ===============  ===============
Figure at global route                 cluster-cts-11   cluster-cts-12
=====================================  ===============  ===============
setup at SS (ps)                       -20.4            -1.6
hold at FF (ps)                        +5.1             +9.8
hold buffers                           5,823            5,858
largest partition offset (ps)          +45.2 (FF)       -14.6 (SS)
=====================================  ===============  ===============

The worst setup path is now ``u_counters/snapshot_counters[36]`` into
``u_apb_regs/prdata[4]``, the snapshot crossing's path delay. The offsets
that the retrim printed and the clock report's differ by up to 2 ps,
because the report reads each corner in a session of its own from the
SPEF. The overflow figure is the full route's, and the incremental routes
of the retrim and of the second repair print no congestion table. The release
clone's build of 9156091 (tree stage from placement, 8 threads) gave the
same tree-stage report and the same lines and figures at global route.
Not run here: detailed route and everything after it.
