cluster-eco-4: the routed top's clock traced, and the ECO stage's late edits on release-1.1-rc1's final database
================================================================================================================

Two parts, both on the top of release-1.1-rc1 (commit e66ee28, built on
forest-route-7's partition).

Clock traced from the tree stage to the routed top
--------------------------------------------------

``scripts/clock_trace.tcl`` (added with this record) walks the clock path of
a pin from the clock port down and prints the late rising arrival at every
cell pin, at one corner. It was run at SS on rc1's clock-tree database
(``4_cts``, wires estimated from placement, clock wires on M5 as the stage
estimates them) and on its final database (``6_final`` with its SPEF), for
``u_forest1``'s clock pin and for the registers at the ends of the worst
paths; a pin that is not found stops it with status 1 (tried). In ps:

=====================================================  ============  ============
Pin                                                    tree stage    routed
=====================================================  ============  ============
clock root buffer input (``wire11681/A``)              54.8          40.0
``u_forest1/clk`` (tap buffer and delay chain)         250.5         229.2
tree buffer ``clkbuf_2_1_0_clk``, output               204.3         198.1
long wire buffer ``wire11683``, input                  216.6         221.5
``u_feature_bus`` partition 1 clock gate, input        355.1         378.2
``u_feature_bus/g_partition[1].data[43]``, clock       530.3         558.0
``u_param_sync`` clock gate, input                     340.2         375.8
``u_param_sync/idf[97]``, clock                        535.7         573.8
register tree delay chain end (``delaybuf_90_clk``)    300.9         279.2
``u_bm25/partial_low[17]``, clock                      513.1         491.6
=====================================================  ============  ============

The clock port's own edge came 14.8 ps earlier routed, and every path shares
it. The paths built of cells a few um apart (the partition's tap and chain,
the register tree's delay chain) kept their delay against it within 3 ps.
The branches to the clock gates of ``u_feature_bus`` and ``u_param_sync``
run through two long tree wires, ``clknet_2_1_0_clk`` (163 um: 78 on M5, 54
on M6, 30 on M4) and ``net11674`` (169 um: 132 on M5, 36 on M4), which took
23.4 and 41.4 ps routed against 12.3 and 30.4 ps estimated. ``net11674``
extracted at 32.6 fF (0.193 fF/um, two thirds of it coupling) against
0.172 fF/um for M5 in the estimate, and about 12% more resistance. Over the
284 top registers at each partition's ports, the routed mean moved +20.0 ps
at ``u_forest1`` (the feature bus registers up to +27.8), +4.3 at
``u_forest0``, -6.2 at ``u_forest2`` and -7.1 at ``u_forest3``, and the
offsets with them (R7 of the design review). The same wires put
``u_param_sync``'s registers 82 ps after ``u_bm25``'s where the tree stage
had 23 ps, the three setup misses of rc1 (R10).

The ECO stage's late edits on rc1's final database
--------------------------------------------------

The ECO stage of commit 80f4ba4 (``flow/common/eco.tcl`` with
``eco_clock.tcl`` and the new ``eco_late.tcl``) run on a copy of rc1's
``6_final`` database and SPEF, at 6 threads (the flow pins 12, so the
routing is not the flow's own), with the flow's ECO settings. Its late
edits, as logged:

* port registers on split branches: ``eco_clock_split_16`` (75.0 ps after
  the clock's mean) and ``eco_clock_split_12`` (76.3 ps, then 44.3 ps) fed
  from higher in their clock gate's tree, three moves (R8);
* partition offsets, reference register against the top's registers at its
  ports, SS / FF: ``u_forest0`` -14.3 / -19.5 to +2.9 / -9.3 ps (one delay
  buffer), ``u_forest1`` -39.0 / -38.5 to +5.4 / -12.8 ps (two),
  ``u_forest2`` +1.7 / +15.4 and ``u_forest3`` +6.2 / +17.7 ps unchanged
  (R7);
* setup: three trim buffers taken out of ``u_param_sync``'s leaves, worst
  setup -23.1 to +0.1 ps before repair (R10);
* 92 of the 124 partition outputs buffered beside their pins (R6);
* ``u_forest1/rst_n``: 68.7 to 31.5 ps (R9).

The first trial stopped in legalisation (DPL-0033): a new delay buffer had
taken the name of one that the edits had taken out, and was locked over a
tap cell (R11). With new names above every old one, repair ended at setup
+9.4 ps and hold +10.0 ps in the flow's constraints (1,153 cells added, 7
removed). Its ECO routing was stopped 22 minutes in (at 24.7 GB, 80% of the
first pass) so that it would not share memory with the top route of release
1.1's ``make signoff``; the edited database was not routed, extracted or
signed off, and the figures above are the stage's own, before routing.
