cluster-cts-11: clock wires repeated every 35 um, timing inside the gate, u_forest3 outside its window
======================================================================================================

cluster-cts-10 showed the register tree's leaf trim and useful skew working
from a placement estimate that global route contradicted by about 50 ps on
some nets, one of them a leaf driver's net with six loads up to 45 um away.
The estimate's error grows with the length of each wire, so this run
repeats clock wires every 35 um instead of 50 (``CLUSTER_CLOCK_MAX_WIRE=35``
and the tree builder's ``CTS_BUF_DISTANCE=35`` on the command line, variant
``w35``), from synthesis, with commit 6f37d87's RTL, flow and the partition
views of forest-route-9, at 8 threads. Stage times: synthesis 105 s,
floorplan 70 s, placement 328 s, clock tree 980 s, global route 1,100 s.

The repeat passes placed 141 and 24 repeaters (cluster-cts-10: 61 and 7), and
the leaf trim aimed at 700.2 ps (626.2). Global route::

    global route overflow: 0
    setup WC: -20.4 ps (floor -25.0)
    hold WC: 18.3 ps (floor -5.0)
    setup BC: 159.9 ps (floor -25.0)
    hold BC: 5.1 ps (floor -5.0)

Timing was inside the gate, but the own clock report on the router's
estimate put ``u_forest3`` outside the 30 ps window, so the build stopped::

    u_forest3  pin 489.5 + reference 268.9 = 758.4  top 721.0  offset +37.5
    FAIL: u_forest3 reference register lies +37.5 ps from the top's registers at its ports
    FAIL: u_forest3 reference register lies +45.2 ps ... (FF)

At the tree stage the same tap gave +6.5 ps (SS) and +19.1 ps (FF): its clock
pin moved from 452.5 to 489.5 ps at global route, while the top's registers
at its ports moved from 714.9 to 721.0 ps.

=====================================  ===============  ===============
Figure at global route                 cluster-cts-10   cluster-cts-11
=====================================  ===============  ===============
setup at SS (ps)                       -49.2            -20.4
setup TNS at SS (ps)                   -152.6           -20.4
hold at FF (ps)                        -22.6            +5.1
hold buffers                           5,582            5,823
register insertion at SS, mean (ps)    579.2            670.4
register skew at SS (ps)               140.6            148.2
largest partition offset (ps)          not reached      +45.2 (FF)
=====================================  ===============  ===============

The shorter wires removed the setup and hold misses of the leaf estimate,
at 91 ps more insertion, and moved the problem to a partition tap, whose
retrim at the tree stage used the same placement estimate. Both runs point
at the tree stage trimming from an estimate that global route does not
confirm. Not run: detailed route and everything after it.
