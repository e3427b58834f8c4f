cluster-route-1: the top on frozen RTL, and flat timing before and after the budget revision
===========================================================================================

The top was built from commit 4aca62d (frozen RTL) as flow variant ``freeze``
on the partition views of forest-route-1, with ``make cluster-grt
CLUSTER_VARIANT=freeze CLUSTER_THREADS=6`` through the clock tree. The clock
tree is that of runs/cluster-cts-1.rst.

Clock tree
----------

=====================================  ======================
Figure (SS, placement parasitics)      value
=====================================  ======================
cells after the tree                   51,935
hold buffers                           4,236
setup                                  -58.1 ps, TNS -1,066 ps
hold at SS / FF                        +12.1 / +7.2 ps
insertion at the clk registers         519.6 ps mean, skew 116.6 ps
port registers from their mean         30.4 ps
partition clock pins                   286.6 to 290.0 ps
SRAM leads                             12.6 to 37.2 ps
=====================================  ======================

The BM25 paths that stopped cluster-cts-1 at -78.5 ps are met. The worst
path is now ``u_cascade/score_q`` to the event counters (-58.1 ps). The SRAM
leads fell short of 50 ps because the tap's own delay was taken as 25 ps.
The run needed 4,236 hold buffers against 2,431 in cluster-cts-1; the short
leads may explain part of that, which was not counted.

.. image:: images/rse_cluster_cts.png

An early sign-off run on the clock-tree database
(``signoff run signoff/rse_cluster.toml --early .../freeze/4_cts.odb`` with
the views of forest-route-3) passed its five checks: taps, exceptions (7, on
2,468 endpoints), constrained endpoints and the SDC.

Global route
------------

Global routing needed its 30 extra iterations to clear overflow, around the
clock nets of the admission order (``GRT-0273`` took their non-default rules
off), and ended with none (852 s). The incremental route after the stock
repair at this stage repeated those iterations, so the run was stopped and
global routing was run again with ``SKIP_INCREMENTAL_REPAIR = 1`` to reach
detailed routing in the session. That left the global-route parasitics
unrepaired::

    setup WC: -434.0 ps (floor -25.0)
    hold WC: -19.0 ps (floor -5.0)
    hold BC: -37.6 ps (floor -5.0)

The worst path starts at ``u_admission/order_read[71]``, whose SDFHx1 drives
51 fF with a 671 ps slew once the detours of global routing are counted. The
route gate failed, and detailed routing was started past it on purpose, to
reach a routed top. The continuation, including a one-off renaming of the
621 nets that shared a name with their delay buffer (fixed in the flow since,
commit 1425bbe), was a script outside the repository.

Detailed routing ended its first pass after 54.6 minutes (6 threads) with
40,540 violations, mostly M2 and M3 end-of-line keep-outs, shorts and spacing
in the spine::

    [INFO DRT-0199]   Number of violations = 40540.
    Short                0   3249    244   2206     65   1459    103    632     38    247      4     37
    eolKeepOut           0   6480      0   2764      0   3232      0    654      0    171      0     39

The second pass had reached 10% after 15 minutes, so the run was stopped: it
would not have ended in the session, and its database, with the global-route
parasitics unrepaired, could not have closed timing.

Flat timing before and after the budget revision
------------------------------------------------

``make flat-timing`` read the top's clock-tree database (its netlist and
placement-estimated parasitics, written by ``flat-timing-placed-top``) with
each partition netlist and SPEF, one sta session per mode and corner. The
top's own figures from placement parasitics are estimates. Before: the
partition of forest-route-2 (first budgets). After: forest-route-3 (revised
budgets).

=======================  ===========  ===========  ===========  ===========
Worst slack, ps          u_forest0    u_forest1    u_forest2    u_forest3
=======================  ===========  ===========  ===========  ===========
setup SS, inside         18.6 / 20.4  18.6 / 8.0   18.6 / 20.4  18.6 / 14.5
setup SS, into           122.2 / 23.4 106.9 / 8.0  66.6 / 36.3  44.3 / 14.5
setup SS, out            190.3 / 207  221.0 / 238  340.7 / 358  327.1 / 344
hold FF, inside          -3.3 / -1.8  -2.9 / -1.4  -22.7 / -0.9 -6.5 / -0.7
hold FF, into            59.2 / 93.2  70.6 / 103.2 -22.7 / 10.5 -6.5 / 23.0
hold FF, out             -22.7 / -11  -23.6 / -14  3.6 / 13.4   35.2 / 37.7
hold SS, out             15.5 / 27.7  -1.5 / 10.7  13.4 / 25.5  69.2 / 82.0
=======================  ===========  ===========  ===========  ===========

Each cell gives before / after. The revision cleared every hold miss into the
instances and halved those out of the north row, which still miss by up to
13.8 ps at FF (``u_forest1/u_reduce/score[21]`` to
``u_cascade/score_q[47]``). Inside the instances hold reads up to 1.8 ps
worse than the partition alone (+3.8 ps), as expected of flat timing. The
hold buffers that the lower minimum delays added at the inputs took setup
into ``u_forest1`` from 106.9 to 8.0 ps.

The remaining misses come from the top's clock: the partitions' branch from
the clock port is set by wire delay, which shrinks less than the register
tree's cell delay from SS to FF, so at FF the partitions are clocked later
than the spine registers around them. The branch needs repeaters at the
register tree's spacing, or taps from the register tree near each row.

Next
----

The next top run needs the repair after global routing back, with fewer
overflow iterations in its incremental route or less congestion around the
admission order's clock gates; the partitions' clock branch rebuilt so that
it scales with the register tree from SS to FF; the SRAM taps picked with
their measured delay; and the event-counter paths from ``u_cascade/score_q``
(-58.1 ps) repaired or pipelined.

Not run
-------

The top has no routed database, GDS or whole sign-off yet. Its own clock
report, scan shift and flat timing on a routed netlist are for the next run.
