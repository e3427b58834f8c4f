cluster-cts-3: partition clock taps chosen at SS and FF, on release 1.0's placement
===================================================================================

The clock-tree stage of commit 64a698a's flow (variant ``g3a``, 4 threads)
on the placed top of release 1.0 and the partition views of release 1.0,
with the reference latencies written for those views (271.7 ps at SS,
171.6 ps at FF). Each partition's tap net and delay buffers were chosen for
the least of the larger offset of the two corners. The stage's own lines
(placement parasitics)::

    u_forest0 WC: clock pin 222.2 ps, reference register 493.9 ps, its 284 port registers 498.1 ps, offset -4.2 ps
    u_forest0 BC: clock pin 133.4 ps, reference register 305.0 ps, its 284 port registers 321.3 ps, offset -16.3 ps
    u_forest1 WC: clock pin 230.0 ps, reference register 501.7 ps, its 284 port registers 497.8 ps, offset +3.9 ps
    u_forest1 BC: clock pin 139.3 ps, reference register 310.9 ps, its 284 port registers 316.6 ps, offset -5.7 ps
    u_forest2 WC: clock pin 213.6 ps, reference register 485.3 ps, its 284 port registers 503.7 ps, offset -18.4 ps
    u_forest2 BC: clock pin 140.2 ps, reference register 311.8 ps, its 284 port registers 307.0 ps, offset +4.8 ps
    u_forest3 WC: clock pin 211.1 ps, reference register 482.8 ps, its 284 port registers 495.2 ps, offset -12.3 ps
    u_forest3 BC: clock pin 138.6 ps, reference register 310.2 ps, its 284 port registers 302.5 ps, offset +7.7 ps

Against release 1.0's routed top measured the same way (budgets-1.1: -46.1
to -2.3 ps at SS, -61.0 to +19.0 ps at FF), every instance lay within the
30 ps window at both corners, the largest offset 18.4 ps. A delay buffer
there adds about 23 ps at SS and 14 ps at FF, so ``u_forest2`` could not come
closer with this cell. The run was not routed; it judged the rule before the
top was rebuilt. The first two tries stopped on faults of the new script
(a Tcl helper of the sign-off's SDC that the stage does not load, and a list
read as a dictionary).
