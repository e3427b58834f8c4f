cluster-route-7: the top rebuilt with partition taps at SS and FF and x4 partition input drivers
================================================================================================

``make build/rse_cluster/base/grt.ok THREADS=8`` at commit 64a698a's flow,
from synthesis, on the partition of forest-route-6 after its ECO stage
(forest-eco-4, views in build/rse_forest/abstract, reference latency 277.2 ps
at SS and 175.4 ps at FF), then ``make build/rse_cluster/base/final.ok`` for
detailed routing at 12 threads. It judges the top's clock-tree change; the
partition of release 1.1 is that of forest-route-7, so this top is not the
release's.

After global placement::

    [INFO FLW-0904] 913 drivers of partition inputs raised to x4

The clock-tree stage's own lines (placement parasitics)::

    u_forest0 WC: clock pin 194.8 ps, reference register 472.0 ps, its 284 port registers 484.9 ps, offset -12.9 ps
    u_forest0 BC: clock pin 117.6 ps, reference register 293.0 ps, its 284 port registers 292.1 ps, offset +0.8 ps
    u_forest1 WC: clock pin 173.4 ps, reference register 450.6 ps, its 284 port registers 464.7 ps, offset -14.1 ps
    u_forest1 BC: clock pin 106.7 ps, reference register 282.1 ps, its 284 port registers 277.5 ps, offset +4.6 ps
    u_forest2 WC: clock pin 211.7 ps, reference register 488.9 ps, its 284 port registers 463.8 ps, offset +25.1 ps
    u_forest2 BC: clock pin 142.4 ps, reference register 317.8 ps, its 284 port registers 290.9 ps, offset +26.8 ps
    u_forest3 WC: clock pin 212.2 ps, reference register 489.4 ps, its 284 port registers 480.3 ps, offset +9.1 ps
    u_forest3 BC: clock pin 142.8 ps, reference register 318.2 ps, its 284 port registers 292.5 ps, offset +25.8 ps
    useful skew: 28 buffers on 15 leaf nets, 24.5 ps a stage, 122 leaf nets of port registers kept

Every offset lies inside the 30 ps window, but ``u_forest2`` by 3 to 5 ps.
Reading the stage's database again, of the 25 free tree nets within 120 um of
``u_forest2``'s pin only the root's net (``clknet_0_clk``) is early enough,
and the next arrive about 160 ps later, so its tap hangs on the root with a
long wire and comes out late at both corners. That is the open fix of the
clock-tree rule.

At the clock-tree stage setup was +9.9 ps and hold +17.0 (SS) and +9.2 ps
(FF), with 2,285 hold buffers. Global route: no overflow, setup -4.6 ps at
SS (the stage repairs to a 35 ps margin), hold +19.2 and +10.0 ps, 50,313
cells, utilization 82.0% in the stage report.

Detailed routing ended with 0 violations (``route_drc.rpt``), and the final
stage's report (``6_final``, extracted, the flow's constraints) reads::

    setup WC: worst slack 2.2 ps, tns 0.0 ps
    hold WC: worst slack 8.8 ps, tns 0.0 ps
    hold BC: worst slack -13.2 ps, tns -62.1 ps

Hold at FF misses before the ECO stage, which was not run. Not run on this
result: the ECO stage, sign-off, flat timing, ``make cluster-budgets`` and
the own clock report, so the routed offsets and the after figures of the
budgets are not measured.
