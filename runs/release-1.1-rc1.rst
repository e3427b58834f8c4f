release-1.1-rc1: make signoff of release 1.1's flow from a clean checkout
=========================================================================

Commit e66ee28, cloned afresh with an empty build folder, the locked limits
beside the clone: ``make signoff`` started at 02:17:45 UTC on 2026-12-24, at
the pinned thread counts (8 for the partition and the top up to global
route, 12 for the top's detailed route, final and ECO stages). Other runs
shared the machine from 03:23 on (forest-route-8, cluster-cts-4), so its
stage times are longer than release 1.0's. It is not release 1.1: the
partition's own clock report and the top's setup failed.

Steps, in the lanes of ``scripts/signoff_all.sh``::

    lane 1  PASS  signoff-build-forest    2790 s
    lane 2  PASS  signoff-forest           377 s   SIGNOFF PASS rse_forest: 29 passed (release bars, record within tolerance)
            PASS  test-xcheck                3 s
            PASS  forest-check               2 s
            PASS  scan-shift-forest         45 s   SCAN SHIFT PASS (rse_forest, 4 chains)
            FAIL  clock-report-forest       36 s   FAIL: g_lane\[6\].u_lane/u_node_ram/u_ram leads its lane by 80.6 ps
            PASS  vt-share-forest            0 s   SLVT 6.2%
    lane 3  PASS  signoff-build-cluster  16647 s   (synth 74, place 323, cts 410, grt 846,
                                                    route 8348, final 356, eco 6082 s)
    lane 5  PASS  scan-shift-cluster       217 s
            PASS  flat-timing              236 s
            FAIL  cluster-budgets            0 s   u_forest1/rst_n transition 68.6 ps (SS) and 34.4 ps (FF)
                                                    against 64.1 and 30.8 ps
            FAIL  clock-report-cluster      99 s   u_forest1 -38.8 ps (SS), -38.2 ps (FF) against 30 ps
            PASS  vt-share-cluster           0 s
            PASS  handoff                  199 s   the four SDCs read back alone, equal worst setup slack;
                                                    50 files in SHA256SUMS
    lane 4  FAIL  signoff-cluster         1659 s   SIGNOFF FAIL rse_cluster: 26 passed; failed: slack, clocks,
                                                    electrical, record

The run ended ``test: 11 passed, 4 failed`` at 08:09:21 UTC (exit 1). The
top's sign-off failures::

    fail slew/func/SS: 1 pins over; worst u_forest1/rst_n 0.06857 ns (at most 0.0638)   (also TT, FF, shift)
    fail setup/func/SS: -0.02288 ns (at least 0), u_param_sync/idf[97]$_DFF_P_/QN to u_bm25/partial_low[17]$_DFF_P_/D; 3 of 23469 endpoints miss
    fail port_skew/func/SS/clk: 0.073433 ns (at most 0.044445), u_doc_input/g_fifo[4].data[166]$_DFF_P_/CLK at 0.5606, mean 0.4872; 2 of 603 port registers over

and the record check, whose row is release 1.0's.

.. image:: images/rse_cluster_rc1_clocks.png
   :width: 260
   :alt: rc1's routed top, clock nets (the flow's final picture, scaled): the clock tree runs along the spine between the four partitions

Partition. The partition is forest-route-7's flow, rebuilt to the same
figures (the ECO stage's leaf delays and the sign-off figures equal
forest-route-7's: setup +7.1 ps, hold +6.6 ps, 104.58 mW). Its sign-off
passes with the release bars; its own clock report fails at SS on lane 6's
node SRAM, 80.6 ps ahead of its lane against the window of 30 to 75 ps
(75.2 ps at the tree stage). forest-route-8 is the fix (R1 of the design
review).

Top. The clock-tree stage put every partition within 16.4 ps of the top's
registers at its ports at SS and FF (cluster-cts-4). Global route had no
overflow and setup -16.6 ps; the final stage read setup -23.1 ps (SS) and
hold -15.8 ps (FF, 1,476 ps of negative slack in all), and the ECO stage
(1,032 cells added, 2,150 nets rerouted, 5,762 s of ECO routing, 0 markers)
ended at setup -22.9 ps and hold +8.3 ps in the flow's constraints. The
misses lie in the top's own logic: three endpoints of ``u_bm25`` fed from
``u_param_sync``, whose registers are clocked about 130 ps after them.

Routed, the partitions' clocks moved from their clock-tree figures: the
own clock report (7_eco, extracted) reads, reference register against the
mean of the top's registers at each instance's ports::

    u_forest0  SS -14.0 ps  FF -19.2 ps
    u_forest1  SS -38.8 ps  FF -38.2 ps   (clock tree: +2.2 / -2.9 ps)
    u_forest2  SS  +1.6 ps  FF +15.3 ps
    u_forest3  SS  +6.3 ps  FF +17.7 ps

``u_forest1``'s pin arrived 20.6 ps earlier than estimated at SS and its
port registers 20.5 ps later, with a few up to 50.1 ps after the
reference. Clock-pin transitions were 21.1 to 22.2 ps at SS.

Flat timing of both netlists with both SPEFs (``make flat-timing``), worst
of the four instances, in ps:

=====================  ===========  ===========  ===========
Check                  Inside       Into         Out of
=====================  ===========  ===========  ===========
setup, func, SS        +7.1         +153.8       +196.0
hold, func, SS         +32.1        +97.7        +82.3
hold, func, FF         +5.2         +30.4        +42.8
=====================  ===========  ===========  ===========

The top's own endpoints: setup -22.9 ps (3 endpoints), hold +15.2 ps at SS.
``make cluster-budgets`` put every timing figure inside the revised
budgets at every instance, the least margin +5.3 ps (``u_forest1``'s reset,
174.7 ps against 180 ps); features at most 254.1 ps against 320 ps, results
111.2 ps against 160 ps, scan inputs in func 434.2 ps against 444.4 ps. It
failed on the input transition of ``u_forest1``'s ``rst_n``. ``make
cluster-loads`` (not in this commit's make signoff) on the final stage's
netlist and SPEF: 35 partition outputs above 8 fF, at most 21.0 fF (R6).

Budget margins by instance and group (worst of SS and FF, func):

==========  =================  =================  =================  =================
Group       u_forest0          u_forest1          u_forest2          u_forest3
==========  =================  =================  =================  =================
features    218.6 (+101.4)     254.1 (+65.9)      178.1 (+141.9)     177.0 (+143.0)
reset       71.1 (+108.9)      174.7 (+5.3)       65.3 (+114.7)      119.3 (+60.7)
scan_in     425.2 (+19.2)      434.2 (+10.2)      286.1 (+158.3)     305.8 (+138.6)
results     73.5 (+86.5)       111.2 (+48.8)      44.9 (+115.1)      53.3 (+106.7)
scan_out    374.9 (+69.6)      385.8 (+58.6)      232.6 (+211.8)     223.4 (+221.0)
==========  =================  =================  =================  =================
