release-1.1: make signoff of release 1.1 from a clean checkout
==============================================================

Commit 80f4ba4, cloned afresh with an empty build folder, the locked limits
beside the clone: ``make signoff`` started at 09:32:41 UTC on 2026-12-24 and
ended at 14:32:07 UTC (17,966 s), ``test: 16 passed, 0 failed``, at the
pinned thread counts (8 for the partition and the top up to global route, 12
for the top's detailed route, final and ECO stages). A run of the ECO stage
on an earlier database shared the machine until 10:30 and a CI rehearsal
from 10:35 to 10:46. Release 1.1 is this commit; release 1.0 (64d79c6) and
its record stay as they are.

Steps, in the lanes of ``scripts/signoff_all.sh``::

    lane 1  PASS  signoff-build-forest    3055 s
    lane 2  PASS  signoff-forest           361 s   SIGNOFF PASS rse_forest: 29 passed (release bars, record within tolerance)
            PASS  test-xcheck                3 s
            PASS  forest-check               1 s
            PASS  scan-shift-forest         45 s
            PASS  clock-report-forest       33 s   SRAM leads within 30 to 75 ps at SS
            PASS  vt-share-forest            1 s   SLVT 6.2%
    lane 3  PASS  signoff-build-cluster  13346 s   (synth 77, place 318, cts 529, grt 878,
                                                    route 7157, final 240, eco 3941 s)
    lane 5  PASS  scan-shift-cluster       175 s
            PASS  flat-timing              226 s
            PASS  cluster-budgets            0 s
            PASS  cluster-loads             16 s   every partition output within 8 fF (at most 7.13 fF)
            PASS  clock-report-cluster      85 s
            PASS  vt-share-cluster           0 s   SLVT 18.2% of the top, 10.1% of the cluster
            PASS  handoff                  182 s
    lane 4  PASS  signoff-cluster         1565 s   SIGNOFF PASS rse_cluster: 30 passed (release bars)

.. image:: images/rse_cluster_release11.png
   :width: 200
   :alt: release 1.1's routed top (the flow's final picture, scaled): four partitions around the spine

Partition. ``rse_forest`` rebuilt to forest-route-8's figures: setup
+8.0 ps, hold +9.8 ps, 104.57 mW, 27,656 cells after its ECO stage; port
registers within 28.1 ps of the mean, clock pins at most 21.8 ps at TT.
Its views give the reference register at 277.8 ps (SS) and 176.0 ps (FF)
from the clock pin.

Top. The clock-tree stage put every partition within 12.9 ps of the top's
registers at its ports at SS and FF (its own lines). Global route: no
overflow, setup +9.4 ps, hold +15.0 ps (SS) and +7.4 ps (FF) in the flow's
constraints. Routed and extracted, the final stage read setup -22.2 ps and
hold -11.2 ps, and the partition offsets had moved as in cluster-eco-4:
``u_forest0`` -35.1 / -31.7 ps (SS / FF), ``u_forest1`` -16.3 / -20.3,
``u_forest2`` -17.0 / +0.6, ``u_forest3`` -23.0 / -0.0. The ECO stage's
late edits brought them to +10.3 / -5.2, +8.7 / -6.0, +0.3 / +10.9 and
-6.5 / +9.6 ps (one or two delay buffers each), moved two split branches
with late port registers up their tree, delayed six capture leaves for
setup (two misses of -6.4 and -5.9 ps had neither room nor a trim buffer
to take out and were left to repair), buffered 90 partition outputs and
found no slow partition input. After repair (787 cells added) and 3,662 s
of ECO routing with 0 markers, the stage ended at setup +9.0 ps and hold
+5.0 ps.

Top sign-off, with the release bars: SIGNOFF PASS rse_cluster, 30 checks.
Setup +9.04 ps at SS (``u_admission/pending_count[0]`` to a clock gate's
enable), hold +0.39 ps at FF (``doc_data[88]`` into
``u_doc_input/g_input[1].data[88]``), 454.46 mW; port registers within 32.6
ps (SS) and 30.2 ps (FF) of the mean against 44.4 ps; clock pins at most
51.9 ps at TT against 60; worst partition input transition 35.4 ps at TT
against 42.2 (``u_forest3/feat_data[252]``); IR drop 1.62% VDD and 1.74%
VSS against 2.5%. 52,613 cells after the ECO stage.

Own clock report on the final database (extracted), reference register
against the mean of the top's 284 registers at each instance's ports, and
the clock-pin transition, window 30 ps::

    u_forest0  SS +11.1 ps  FF  -4.6 ps   transition 21.7 / 14.1 ps
    u_forest1  SS  +9.2 ps  FF  -5.6 ps   transition 21.1 / 13.4 ps
    u_forest2  SS  +0.3 ps  FF +11.1 ps   transition 21.1 / 13.6 ps
    u_forest3  SS  -5.7 ps  FF +10.6 ps   transition 20.3 / 12.4 ps

Flat timing of both netlists with both SPEFs, worst of the four instances,
in ps (func):

=====================  ===========  ===========  ===========  ===========
Check                  Inside       Into         Out of       Top
=====================  ===========  ===========  ===========  ===========
setup, SS              +8.0         +175.8       +168.1       +9.0
hold, SS               +28.3        +123.0       +90.8        +10.3
hold, FF               +5.1         +43.8        +50.7        -0.9
=====================  ===========  ===========  ===========  ===========

Every figure inside the instances and on every boundary path is met. The
top's own endpoints miss hold at FF by 0.9 ps in flat timing, at 13
``doc_data`` input paths into ``u_doc_input``'s input registers (total
-6.2 ps), where sign-off, reading the top with the partitions' views,
passes the same path at +0.39 ps. The input delays of both count from a
mean clock arrival, which differs between the flat netlist and the top
alone; this is listed open, not explained further.

``make cluster-budgets``: every timing figure inside the revised budgets at
all four instances, func and shift, SS and FF. Least margins in func:
results +21.5 ps (``u_forest1``, 138.5 against 160 ps), reset +30.5 ps
(``u_forest3``); feature inputs at most 210.6 ps against 320; every input
transition inside the views' limit (least margin +2.7 ps at FF, features of
``u_forest2``). ``make cluster-loads``: largest load 7.13 fF
(``u_forest3/score_data[10]``) against 8 fF. ``make handoff``: passed.
