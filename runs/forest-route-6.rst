forest-route-6: the partition rebuilt on the revised budgets
============================================================

``make forest-final forest-abstract THREADS=8`` at the revised budgets of
budgets-1.1 (feature inputs 320/-10 ps, ``rst_n`` 180/0, results 160/-40,
scan half the period), from synthesis, 36 min to the abstract. The abstract
step wrote the reference register's latency beside each view for the first
time (late 277.2 ps at SS, 175.4 ps at FF, 212.0 ps at TT).

``signoff run signoff/rse_forest.toml --only timing`` on ``6_final``::

    FAIL  slack  fail setup/func/SS: -0.010032 ns (at least 0), g_lane[4].u_lane/u_node_ram/u_ram/rd_out[26]
                 to g_lane[4].u_lane/feature[2]$_DFF_P_/D; 8 of 7595 endpoints miss, by 0.04675 ns in all
    FAIL  sdc    input_delay/func: feat_data[0] ... [-0.01, 0.32] ns ... (min at most -0.03, max at least 0.3)

The sdc item failed because the sign-off configuration still held release
1.0's budgets; it now states the revised ones and passes (20 of 20). The
partition needed 2,242 hold buffers against 2,556 in forest-route-5, the
minimum input delays having risen from -30 to -10 and 0 ps.

The setup miss is cycle A of lane 4. Its path, routed, at SS: the node SRAM's
clock arrives at 266.6 ps, its read data at 506.4 ps, and the 96-to-1 select
reaches ``feature[2]`` at 1,146.5 ps, whose clock, behind the lane's field
gate, arrives early at 277.7 ps (early derate) with 24.6 ps of common path
credit. The plan counts on a lead of about 50 ps; this register had 11 ps.
At the clock-tree stage the same SRAM led its lane's mean by 61.5 ps.

``make forest-eco THREADS=8`` (forest-eco-4, the ECO stage, 757 s of
routing, 87 nets, 0 markers) repaired it to ``worst slack max -6.53``, and
sign-off's timing run agreed (``setup_slack_ns=-0.006528``, 5 endpoints, all
in lane 4 cycle A). Repair cannot shorten that path further. The fixes that
followed: each SRAM's lead counts from the earlier of its lane's mean and the
mean of the registers that take its read data (forest-route-7), and the ECO
stage delays a leaf net whose registers capture setup misses by one buffer
when every path they launch keeps 40 ps more than its delay.

The top's build cluster-route-7 was started on this partition's views
(forest-eco-4) to judge the top's clock-tree change.
