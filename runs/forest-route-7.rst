forest-route-7: the partition with capture-based SRAM leads and a leaf-skew ECO edit
=====================================================================================

``make forest-abstract FOREST_DIR=build/rse_forest_b THREADS=8`` from
synthesis at commit 64a698a's partition flow with the SRAM lead counted from
the earlier of the lane's mean and the capture registers' mean, then
``make forest-eco FOREST_DIR=build/rse_forest_b THREADS=8`` again at commit
ac8c137, whose ECO stage delays leaf nets that capture setup misses
(forest-eco-5), and the abstract from that ECO result.

The lead rule changed nothing in lane 4: at the clock-tree stage its node
SRAM led both its lane's mean and its capture registers' by about 58 ps::

    g_lane\[4\].u_lane/u_node_ram/u_ram clock 272.2 ps, lane 4 registers 333.0 ps, lead 60.8 ps,
    over its capture registers 58.0 ps (0 delay buffers)

Routed, the same cycle A path missed again. Sign-off's timing run on its
first ECO result (without the leaf edit) read
``setup/func/SS: -0.009513 ns ... g_lane[4].u_lane/u_node_ram/u_ram/rd_out[26]
to g_lane[4].u_lane/feature[2]$_DFF_P_/D; 3 of 7595 endpoints miss``. The
clock-tree stage's estimate of the lead does not hold for the feature
registers once routed, and their early arrival takes up to 50 ps of it, so
the fix sits on the routed database. The ECO stage's edit then read::

    [INFO FLW-0906] clknet_2_3__leaf_g_lane\[1\].u_lane\/field_clk: 9 loads delayed by BUFx12f_ASAP7_75t_L, capture -0.7 ps, launch 149.1 ps
    [INFO FLW-0906] clknet_2_3__leaf_g_lane\[4\].u_lane\/field_clk: 9 loads delayed by BUFx12f_ASAP7_75t_L, capture -11.0 ps, launch 248.0 ps
    [INFO FLW-0906] clknet_leaf_33_clk_regs: 15 loads delayed by BUFx12f_ASAP7_75t_L, capture -11.3 ps, launch 95.8 ps
    [INFO FLW-0882] ECO router: 1011 s in 1 run(s), 0 markers

(the stage reads the flow's constraints, whose lane-sum pins carry 60 ps of
setup uncertainty, so its own slack, -7.73 ps, is not sign-off's). Sign-off's
timing run on the result::

    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.00714 hold_slack_ns=0.006562

=================================  ==============  ==============  ==============
Item                               forest-route-5  forest-route-6  forest-route-7
                                   (release 1.0)   + ECO           + ECO
=================================  ==============  ==============  ==============
setup, func, SS                    +20.4 ps        -6.5 ps         +7.1 ps
hold, func, FF                     +3.8 ps         +9.9 ps         +6.6 ps
hold buffers                       2,556           2,242           2,255
reference latency, SS / FF         271.7 / 171.6   277.2 / 175.4   278.4 / 175.4
=================================  ==============  ==============  ==============

The whole sign-off of this result, ``signoff run`` with a copy of
signoff/rse_forest.toml whose paths name this build folder (``-j 3``),
passed 28 checks (slack, sdc, drc, lvs, ir, power, equiv, bench, coverage,
mutants and the rest). Its one error was the run record, since the copy's
name (``rse_forest_b``) has no row in runs/signoff.csv; the row of
``rse_forest`` was not written again. Power 104.58 mW.
