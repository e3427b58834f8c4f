release-1.0: make signoff from a clean checkout
===============================================

Commit 64d79c6, cloned afresh, with an empty build folder: ``make signoff``
ran from 06:42:56 to 12:06:30 UTC on 2026-12-23, 19,414 s of wall time, and
ended ``test: 14 passed, 0 failed`` (exit 0). Both levels were rebuilt to GDS,
the top's ECO stage included, at the pinned thread counts (8 for the
partition and for the top up to global route, 12 for the top's detailed
route, final and ECO stages). Both sign-off runs applied the release bars
(``--release``).

Steps, in the lanes of ``scripts/signoff_all.sh`` (``build/signoff-all``)::

    lane 1  PASS  signoff-build-forest    2615 s
    lane 2  PASS  signoff-forest           402 s   SIGNOFF PASS rse_forest: 28 passed
            PASS  test-xcheck                4 s   XCHECK PASS, 3621 edge checks
            PASS  forest-check               2 s   8 passed, 0 failed
            PASS  scan-shift-forest         55 s   SCAN SHIFT PASS (rse_forest, 4 chains)
            PASS  clock-report-forest            clock report rse_forest SS: PASS, FF: PASS
            PASS  vt-share-forest            0 s   SLVT 5.9%
    lane 3  PASS  signoff-build-cluster  15248 s   (synth 85, place 357, cts 349, grt 1131,
                                                    route 8311, final 228, eco 4557 s)
    lane 4  PASS  signoff-cluster         1551 s   SIGNOFF PASS rse_cluster: 30 passed
    lane 5  PASS  scan-shift-cluster       183 s   SCAN SHIFT PASS (rse_cluster, 24 chains)
            PASS  flat-timing              193 s
            PASS  clock-report-cluster      87 s   rse_forest and rse_cluster SS: PASS, FF: PASS
            PASS  vt-share-cluster           0 s   SLVT 18.5% top, 9.9% cluster
            PASS  handoff                    1 s   41 files in SHA256SUMS

Verdicts::

    SIGNOFF PASS rse_forest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rse_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures (rse_cluster): synth_cells=43551 die_area_um2=1.0601e+05 cell_area_um2=8210.9
      wire_length_um=4.5317e+05 power_mw=454.32 period_ns=0.8889 setup_slack_ns=0.00214
      hold_slack_ns=0.008816 timed_endpoints=47186
    figures (rse_forest): synth_cells=25076 cell_area_um2=3374.7 power_mw=104.51
      setup_slack_ns=0.020396 hold_slack_ns=0.003781

The partition's run found no copy of the locked limits beside the release
checkout, so its lock check had nothing to judge; ``signoff lock`` in that
checkout gives ``LOCK PASS``, and before the top's run the copy was put in
reach, so the top's run judged lock and passed it. The record check passed
at both levels (19 and 20 items within 2% of runs/signoff.csv).

Against the signed-off build
----------------------------

The clean run reproduced the build that the README's table names, made
stage by stage in a kept folder (forest-route-5, cluster-route-6,
cluster-eco-3). Compared file by file: the partition's LEF, its three
Liberty views and final netlist; the top's synthesized netlist, clock-tree,
global-route and final reports, the final netlist, the SPEF apart from its
date line, the ECO stage's netlist and the top's LEF and Liberty views are
equal, and so is the flat timing table (``flat_timing.csv``, equal to
cluster-eco-3's). The router's marker counts after each pass were the same.
The GDS files differ in their date, and the ECO router took 4,321 s here
against 4,937 s. The figures of the README's table therefore hold for this
release.
