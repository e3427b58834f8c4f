release-1.2: make signoff of a1286b6, both levels SIGNOFF PASS, the partition budget check fails
================================================================================================

``make signoff`` ran at commit a1286b6 from 18:05:34 UTC on 2026-12-25 in
the release clone, with the locked limits beside it and the pinned thread
counts, and ended at 18:45:08 UTC with 15 of 16 steps passed. The clone's
build folder held the builds of release-1.2-rc1 (the partition and the top
to its final stage) and release-1.2-rc2 (the top's ECO and flavour stages)
from commits of the same content, so every build stage's content stamp
matched and no stage reran, and the scan shift steps found their results up
to date. A rebuild from an empty build folder has not been run at this
commit.

::

    lane 1  PASS  signoff-build-forest       0 s
    lane 2  PASS  signoff-forest           397 s   SIGNOFF PASS rse_forest: 29 passed (release bars)
            PASS  test-xcheck, forest-check, scan-shift-forest, clock-report-forest, vt-share-forest
    lane 3  PASS  signoff-build-cluster      0 s
    lane 4  PASS  signoff-cluster         1936 s   SIGNOFF PASS rse_cluster: 30 passed (release bars)
    lane 5  PASS  scan-shift-cluster, flat-timing (263 s), cluster-loads, clock-report-cluster,
                  vt-share-cluster, handoff (290 s)
            FAIL  cluster-budgets

Partition (``8_vt`` of forest-route-9's build): setup +10.8 ps, hold
+8.2 ps, 104.55 mW, 27,391 cells, the record within tolerance. Top
(``8_vt``, release-1.2-rc2): setup +10.5 ps, hold +5.1 ps, 456.0 mW,
54,807 cells, wire 467,333 um, the record within tolerance of the rows that
rc2 wrote. Flat timing of both netlists: top setup +10.5 ps at SS and hold
+3.9 ps at FF, inside every instance +10.8 and +9.7 ps, boundary paths
+50.8 ps (into ``u_forest1``) and +3.9 ps of hold (out of ``u_forest2``).
The own clock report puts the partitions -25.6 to +10.9 ps from the top's
registers at their ports, against 30 ps, and the top's port registers
within 16.2 ps of their mean at SS.

The partition budget check fails, worst of SS and FF::

    FAIL: func u_forest1 reset latest 262.6 ps above 180.0 ps
    FAIL: func u_forest0 scan_in latest 450.2 ps above 444.4 ps
    FAIL: func u_forest1 scan_in latest 459.5 ps above 444.4 ps
    FAIL: func u_forest0 scan_out latest 444.9 ps above 444.4 ps
    FAIL: shift u_forest1 reset latest 262.6 ps above 180.0 ps

Their causes are those that release-1.2-rc1 and -rc2 give. Flat timing
meets on every path through these pins, so the figures show where the top
gives a partition less time than its own sign-off assumed, not a failing
path. They stand in signoff/pending, and the design is not signed off in
full.
