release-1.3: make signoff of 1b4c120, both levels SIGNOFF PASS and every own check passes
=========================================================================================

``make signoff`` ran at commit 1b4c120 from 22:29:13 UTC on 2026-12-25 in
the release clone, with the locked limits beside it and the pinned thread
counts, and ended at 23:09:03 UTC (2,390 s) with 16 of 16 steps passed. The
clone's build folder held the partition of release 1.2 and the top's ECO
and flavour stages of release-1.3-rc1, made from commits of the same
content, so every build stage's content stamp matched except the top's
abstract, which ran again on the new final database. A rebuild from an
empty build folder has not been run at this commit.

::

    lane 1  PASS  signoff-build-forest       1 s
    lane 2  PASS  signoff-forest           384 s   SIGNOFF PASS rse_forest: 29 passed (release bars)
            PASS  test-xcheck, forest-check, scan-shift-forest, clock-report-forest, vt-share-forest
    lane 3  PASS  signoff-build-cluster    128 s   the top's abstract only
    lane 4  PASS  signoff-cluster         1966 s   SIGNOFF PASS rse_cluster: 30 passed (release bars)
    lane 5  PASS  scan-shift-cluster (189 s), flat-timing (260 s), cluster-budgets, cluster-loads,
                  clock-report-cluster (94 s), vt-share-cluster, handoff (288 s)
    test: 16 passed, 0 failed

Partition (``8_vt`` of forest-route-9's build, as in release 1.2): setup
+10.8 ps, hold +8.2 ps, 104.55 mW, 27,391 cells, the record within
tolerance. Top (``8_vt``, release-1.3-rc1): setup +10.3 ps, hold +4.6 ps,
456.0 mW, 54,815 cells, wire 467,130 um, static IR drop 1.62% VDD and
1.74% VSS, the record within tolerance of the rows that rc1 wrote. The
mutants left survivors 12, 18 and 104 of this draw, and DRC ran on 215 of
the die's 1,073 windows.

Flat timing of both netlists: top setup +10.3 ps at SS and hold +4.3 ps at
FF, inside every instance +10.8 and +9.7 ps. The partition budget check
passes at every instance, worst of SS and FF, with its least margin at
``u_forest1``'s scan input (419.7 ps against 444.4); ``u_forest1``'s
``rst_n`` reads 139.1 ps against 180 and ``u_forest0``'s scan output 408.3
ps against 444.4. The own clock report puts the partitions -25.9 to +11.6
ps from the top's registers at their ports, against 30 ps, and the top's
port registers within 15.8 ps of their mean at SS (14.0 ps at FF). The
largest partition output load is 5.56 fF against 8, and SLVT cells are
17.9% of the top and 10.0% of the whole cluster.
