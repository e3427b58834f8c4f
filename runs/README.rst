Runs
====

Every run that decided something is listed here with the commit it was made
from. Slack is in ps at the named corner, with 5% OCV, 10% on the SRAMs and the
uncertainty of the specification. The layout pictures in ``images/`` are generated:
``scripts/layout_dump.tcl`` writes a database's cells to a table, and
``scripts/layout_picture.py`` draws it. Before the clock tree, clocks are ideal and
hold is not repaired, so hold figures of placed runs only show where repair
will be needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - GR overflow
     - DRC
     - Cells
     - Area
   * - `forest-place-1 <forest-place-1.rst>`_
     - e2f9530
     - rse_forest
     - detailed placement
     - +5.1
     - 0
     - -8.7 (no repair yet)
     - not run
     - not run
     - 24,700
     - 3,005 um2 cells, 52.7% of 104.7 x 157.7 um
   * - `cluster-place-1 <cluster-place-1.rst>`_
     - 1963603 and working tree
     - rse_cluster
     - placement, stand-in abstract
     - -58.8
     - -1,111
     - not judged
     - not run
     - not run
     - 45,288
     - 271.0 x 342.9 um die
   * - `cluster-place-2 <cluster-place-2.rst>`_
     - 58108d2
     - rse_cluster
     - placement, stand-in abstract
     - -34.2
     - -315
     - not judged
     - not run
     - not run
     - 44,938
     - 271.0 x 342.9 um die
   * - `forest-route-1 <forest-route-1.rst>`_
     - cb9dc06
     - rse_forest
     - GDS, whole sign-off (FAIL)
     - -29.4
     - -74.3
     - +4.3
     - 0
     - 0
     - 30,344
     - 3,553 um2 cells, 56.0%
   * - `cluster-place-3 <cluster-place-3.rst>`_
     - cb9dc06
     - rse_cluster
     - placement, routed partition abstract
     - -22.1
     - -107
     - not judged
     - not run
     - not run
     - 45,086
     - 271.0 x 343.4 um die
   * - `forest-eco-1 <forest-eco-1.rst>`_
     - 1b9ff13
     - rse_forest
     - ECO detailed route stopped (DRT-1231)
     - +21.6 (estimate, in the ECO session)
     - not judged
     - +3.7 (session)
     - not run
     - 115 to 195 when stopped
     - 30,357
     - not judged
   * - `cluster-cts-1 <cluster-cts-1.rst>`_
     - 265a746 and working tree
     - rse_cluster
     - clock tree, own tree structure
     - -78.5
     - -1,687
     - +9.3
     - not run
     - not run
     - 50,744
     - 279.2 x 343.4 um die
   * - `forest-route-2 <forest-route-2.rst>`_
     - 8ebe3b0
     - rse_forest
     - GDS, whole sign-off (FAIL)
     - +18.6
     - 0
     - -0.4
     - 0
     - 0
     - 27,106
     - 3,316 um2 cells, 55.0%
   * - `forest-route-3 <forest-route-3.rst>`_
     - 9e0d561
     - rse_forest
     - GDS, whole sign-off (PASS)
     - +20.4
     - 0
     - +3.8
     - 0
     - 0
     - 27,903
     - 3,375 um2 cells, 55.7%
   * - `cluster-route-1 <cluster-route-1.rst>`_
     - 4aca62d
     - rse_cluster
     - global route; detailed route stopped after its first pass
     - -434 (global route, unrepaired)
     - -37,517
     - -37.6
     - 0
     - 40,540 after the first pass
     - 51,935
     - 279.2 x 343.4 um die
   * - `cluster-route-2 <cluster-route-2.rst>`_
     - a971571
     - rse_cluster
     - GDS, whole sign-off (FAIL)
     - -35.1
     - -144
     - +1.6
     - 0
     - 1 router marker; sign-off 34 M6.AUX.3
     - 50,719
     - 287.0 x 369.4 um die
   * - `cluster-route-2 <cluster-route-2.rst>`_ (partition with 20 ps hold margin)
     - a971571, hold margin 20 ps
     - rse_forest
     - GDS, not signed off, not taken
     - -38.6 (flow)
     - -222 (flow)
     - +11.3 (flow)
     - 0
     - 0
     - 30,946
     - 3,596 um2 cells, 56.3%
   * - `cluster-route-3 <cluster-route-3.rst>`_
     - 2b2f395
     - rse_cluster
     - global route, stopped at its gate
     - -42.6
     - -338
     - +9.9
     - 0
     - not run
     - 52,160
     - 287.0 x 369.4 um die
   * - `forest-route-3 <forest-route-3.rst>`_ (sign-off again, own port entries)
     - a96dce7 configuration, run at 887a57f
     - rse_forest
     - whole sign-off (PASS)
     - +20.4
     - 0
     - +3.8
     - 0
     - 0
     - 27,903
     - 17,662 um2 die
   * - `cluster-route-4 <cluster-route-4.rst>`_ (``route4``, split clock gates)
     - 5ab4e0b
     - rse_cluster
     - global route, not taken
     - -5.4 (flow)
     - -5 (flow)
     - +9.4 (flow)
     - 0
     - not run
     - 52,031
     - 287.0 x 369.4 um die
   * - `cluster-route-4 <cluster-route-4.rst>`_ (``route6``, south neighbours delayed)
     - 75a6ea5
     - rse_cluster
     - global route, not taken
     - -7.7 (flow)
     - -14 (flow)
     - +6.4 (flow)
     - 0
     - not run
     - 53,598
     - 287.0 x 369.4 um die
   * - `cluster-route-5 <cluster-route-5.rst>`_
     - 5ab4e0b, ``CLUSTER_GATE_SINKS=0``
     - rse_cluster
     - GDS, whole sign-off without the ECO stage (FAIL)
     - -12.2
     - -31.7
     - +0.5
     - 0
     - 0 router markers; sign-off DRC passes
     - 51,845
     - 287.0 x 369.4 um die
   * - `cluster-ir-1 <cluster-ir-1.rst>`_
     - a0ab44b, 3ab6c1d
     - rse_cluster
     - floorplan, IR only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - 287.0 x 369.4 um die
   * - `forest-route-4 <forest-route-4.rst>`_
     - 9dc8ca2 (partition as a96dce7)
     - rse_forest
     - GDS and abstract, whole sign-off (PASS)
     - +20.4
     - 0
     - +3.8
     - 0
     - 0, sign-off DRC passes
     - 27,903
     - 17,662 um2 die
   * - `forest-route-5 <forest-route-5.rst>`_
     - 8cd1def (partition as a96dce7)
     - rse_forest
     - GDS and abstract, whole sign-off (PASS)
     - +20.4
     - 0
     - +3.8
     - 0
     - 0, sign-off DRC passes
     - 27,903
     - 17,662 um2 die
   * - `forest-eco-2 <forest-eco-2.rst>`_
     - this record's commit
     - rse_forest
     - ECO detailed route to 0 markers, then stopped (FLW-0883)
     - +16.6 (ECO's own view)
     - not read
     - +10.0 (ECO's own view)
     - not read
     - 0 router markers
     - 27 added
     - 17,662 um2 die
   * - `forest-eco-3 <forest-eco-3.rst>`_
     - this record's commit
     - rse_forest
     - ECO stage to a database, GDS and netlist
     - -18.2 (ECO's own view)
     - not read
     - +9.3 (ECO's own view)
     - not read
     - 0 router markers
     - 27 added
     - 17,662 um2 die
   * - `cluster-cts-2 <cluster-cts-2.rst>`_
     - 21f0454
     - rse_cluster
     - global route (stopped at its setup limit)
     - -73.3
     - not read
     - +9.9
     - 0
     - not routed
     - not counted
     - 287.0 x 369.4 um die
   * - `cluster-route-6 <cluster-route-6.rst>`_
     - f09814a (ECO stage at 15748f2)
     - rse_cluster
     - GDS; whole sign-off before the ECO stage (FAIL: hold at FF, clocks); ECO stage to GDS with 2 router markers (signed off in cluster-eco-2)
     - +1.3
     - 0
     - -11.9
     - 0
     - 0 router markers, sign-off DRC passes
     - 51,210
     - 106,010 um2 die
   * - `cluster-eco-2 <cluster-eco-2.rst>`_
     - c7e7e42 (first run: 15748f2)
     - rse_cluster
     - ECO stage on cluster-route-6 to GDS, whole sign-off: every check passes (first run: FAIL, stage faults found and fixed)
     - +2.2
     - 0
     - +8.4
     - not run (incremental)
     - 0 router markers, sign-off DRC and LVS pass
     - 51,809
     - 106,010 um2 die
   * - `cluster-eco-3 <cluster-eco-3.rst>`_
     - a3e0038 (route: f09814a)
     - rse_cluster
     - ECO stage on cluster-route-6 to GDS, whole sign-off: SIGNOFF PASS (29 passed), own checks pass
     - +2.1
     - 0
     - +8.8
     - not run (incremental)
     - 0 router markers, sign-off DRC and LVS pass
     - 51,811
     - 106,010 um2 die
   * - `release-1.0 <release-1.0.rst>`_
     - 64d79c6
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, SIGNOFF PASS at both with the release bars, 14 of 14 steps pass, 19,414 s
     - +2.1 (top), +20.4 (partition)
     - 0
     - +8.8 (top), +3.8 (partition)
     - as cluster-route-6
     - 0 router markers, sign-off DRC and LVS pass
     - 51,811
     - 106,010 um2 die
   * - `budgets-1.1 <budgets-1.1.rst>`_
     - 748be67
     - both
     - flat timing of release 1.0 measured from the partition's reference register; budgets revised
     - +2.1 (top), +20.4 (inside)
     - 0
     - +7.6 (top), +2.8 (inside)
     - not run
     - not run
     - as release 1.0
     - as release 1.0
   * - `forest-route-6 <forest-route-6.rst>`_
     - 0097787 (flow before the SRAM lead change)
     - rse_forest
     - rebuilt on the revised budgets to GDS, then its ECO stage (forest-eco-4); sign-off timing fails
     - -10.0, -6.5 after ECO
     - -46.8, -22.5 after ECO
     - +5.0, +9.9 after ECO
     - 0
     - 0 router markers
     - 27,619 before ECO
     - 17,662 um2 die
   * - `cluster-cts-3 <cluster-cts-3.rst>`_
     - 64a698a
     - rse_cluster
     - clock-tree stage on release 1.0's placement, partition taps chosen at SS and FF
     - not read
     - not read
     - not read
     - not run
     - not run
     - as release 1.0
     - 106,010 um2 die
   * - `forest-route-7 <forest-route-7.rst>`_
     - ac8c137
     - rse_forest
     - rebuilt to GDS with capture-based SRAM leads, ECO stage with the leaf-skew edit (forest-eco-5); sign-off timing passes
     - -11.3 (flow) before ECO, +7.1 after
     - 0 after ECO
     - +6.6 after ECO
     - 0
     - 0 router markers
     - 27,624 before ECO
     - 17,662 um2 die
   * - `cluster-route-7 <cluster-route-7.rst>`_
     - 64a698a
     - rse_cluster
     - rebuilt on forest-route-6's partition (after ECO) to its final stage; no ECO stage, no sign-off
     - +2.2 (final report)
     - 0
     - -13.2 (final report, FF)
     - 0
     - 0 router markers
     - 50,313 at global route
     - 106,010 um2 die
   * - `forest-route-8 <forest-route-8.rst>`_
     - 5364c5b
     - rse_forest
     - from the clock tree of forest-route-7 with SRAM leads capped at 65 ps, ECO leaf delays by the miss, port-register leaves kept; SIGNOFF PASS
     - -29.6 (flow) before ECO, +8.0 after
     - 0 after ECO
     - +9.8 after ECO
     - 0
     - 0 router markers
     - 27,656 after ECO (sign-off)
     - 17,662 um2 die
   * - `cluster-cts-4 <cluster-cts-4.rst>`_
     - e66ee28 (rc1), 5364c5b (base) and the commit that adds it (retrim)
     - rse_cluster
     - clock tree and global route on forest-route-7 and forest-route-8; partition offsets within 20.2 ps with the retrim
     - +2.2 at global route (base), -16.6 (rc1)
     - 0 (base)
     - +9.3 at global route (base)
     - 0
     - not routed
     - not recorded
     - 106,010 um2 die
   * - `release-1.1-rc1 <release-1.1-rc1.rst>`_
     - e66ee28
     - both
     - make signoff from a clean checkout: partition signed off, its own clock report and the top's setup, partition clock window and rst_n transition failed
     - -22.9 (top, flat and ECO stage), +7.1 (partition)
     - -53.8 (flat, top)
     - +5.2 (flat, FF)
     - 0
     - 0 router markers
     - not recorded
     - 106,010 um2 die
   * - `cluster-eco-4 <cluster-eco-4.rst>`_
     - e66ee28 (rc1's databases), 80f4ba4 (ECO stage)
     - rse_cluster
     - rc1's clock traced from tree stage to route; the ECO stage's late edits and repair on rc1's final database, not routed
     - -23.1 before the edits, +0.1 after them, +9.4 after repair (flow)
     - not recorded
     - +10.0 after repair (flow)
     - 0 (rc1)
     - not routed
     - 1,153 added by the ECO stage
     - 106,010 um2 die
   * - `release-1.1 <release-1.1.rst>`_
     - 80f4ba4
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, 16 of 16 steps; release 1.1
     - +9.0 (top, sign-off), +8.0 (partition)
     - 0
     - +0.4 (top, sign-off, FF), +9.8 (partition); flat: -0.9 at 13 top input paths
     - 0
     - 0 router markers, DRC and LVS pass
     - 52,613 top, 27,656 partition
     - 106,010 um2 die
   * - `cluster-cts-5 <cluster-cts-5.rst>`_
     - 0fcc1c1
     - rse_cluster
     - global route, stopped: 1,738 overflowing edges after 30 iterations (clock spacing rule)
     - not read
     - not read
     - not read
     - 1,738 edges
     - not routed
     - not read
     - 106,010 um2 die
   * - `cluster-cts-6 <cluster-cts-6.rst>`_
     - 0fcc1c1, rule taken out
     - rse_cluster
     - global route; window missed there (u_forest1 -36.8 ps at SS), not routed
     - -1.3 (global route)
     - -3.6
     - +5.8 (global route)
     - 0
     - not routed
     - 53,084
     - 106,010 um2 die
   * - `cluster-cts-7 <cluster-cts-7.rst>`_
     - 0fcc1c1, rule taken out, clock layers M6 and M7
     - rse_cluster
     - global route, stopped: overflow not removed
     - not read
     - not read
     - not read
     - not removed
     - not routed
     - not read
     - 106,010 um2 die
   * - `cluster-cts-8 <cluster-cts-8.rst>`_
     - 8ed378c
     - rse_cluster
     - clock-tree stage, stopped: u_forest2 37.6 ps with no delay buffer to take out
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - 106,010 um2 die
   * - `cluster-cts-9 <cluster-cts-9.rst>`_
     - 8ed378c with CTS_BUF_DISTANCE=50
     - rse_cluster
     - global route; window inside at both stages (largest 25.9 ps at global route)
     - +1.0 (global route)
     - 0
     - +7.3 (global route)
     - 0
     - routed as cluster-route-9
     - 53,155
     - 106,010 um2 die
   * - `cluster-route-9 <cluster-route-9.rst>`_
     - 0304b63 (cluster-cts-9's database), ECO at 1a3aa14
     - rse_cluster
     - final stage; ECO stage run, its routing not finished in this record
     - -35.18 (sign-off, before ECO)
     - -98.8 (flow, final stage)
     - +4.9 (sign-off, before ECO)
     - 0
     - 0 router markers before ECO
     - 53,155 before ECO, 92 added by it
     - 106,010 um2 die
   * - `forest-route-9 <forest-route-9.rst>`_
     - 6c8a242, flavour stage at the commit that adds this record
     - rse_forest
     - from synthesis with the SRAM check derate; ECO stage, then the flavour swap stage; SIGNOFF PASS
     - -12.72 (sign-off) after ECO, +10.8 after the flavour swaps
     - 0 after the flavour swaps
     - +8.2
     - 0
     - 0 router markers
     - 27,391 (sign-off)
     - 17,662 um2 die
   * - `cluster-cts-10 <cluster-cts-10.rst>`_
     - ba3fb15 (release clone)
     - rse_cluster
     - global route; stopped by the gate (setup and hold)
     - -49.2 (global route)
     - -152.6
     - -22.6 (global route)
     - 0
     - not routed
     - 53,853
     - 106,010 um2 die
   * - `cluster-cts-11 <cluster-cts-11.rst>`_
     - 6f37d87 with clock wires repeated every 35 um
     - rse_cluster
     - global route; stopped by the clock report (u_forest3 +37.5 ps SS, +45.2 ps FF)
     - -20.4 (global route)
     - -20.4
     - +5.1 (global route)
     - 0
     - not routed
     - 54,544
     - 106,010 um2 die
   * - `cluster-cts-12 <cluster-cts-12.rst>`_
     - 9156091's global-route step on cluster-cts-11's tree
     - rse_cluster
     - global route; gate and clock report pass
     - -1.6 (global route)
     - -1.6
     - +9.8 (global route)
     - 0
     - not routed
     - 54,628
     - 106,010 um2 die
   * - `release-1.2-rc1 <release-1.2-rc1.rst>`_
     - 9156091 (release clone)
     - both
     - partition: SIGNOFF PASS (release bars); top: ECO stage routed, one clock-gate enable missing setup
     - partition +10.8; top -38.2 routed, -19.1 after the ECO stage (extracted, flow)
     - top -198.2 routed
     - partition +8.2; top -4.2 routed, +5.4 after the ECO stage (flow)
     - 0
     - partition 0; top 0 router markers after the ECO stage
     - partition 27,391; top 54,628 before the ECO stage, 153 added by it
     - 106,010 um2 die
   * - `release-1.2-rc2 <release-1.2-rc2.rst>`_
     - 3b9cbdf (release clone)
     - rse_cluster
     - ECO and flavour stages on rc1's routed top; SIGNOFF PASS (record run, not the release bars); partition budgets fail at four figures
     - +10.5 (sign-off); -19.5 after the ECO route, before the flavour stage
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router markers after the ECO stage
     - 54,807
     - 106,010 um2 die
   * - `release-1.2 <release-1.2.rst>`_
     - a1286b6 (release clone)
     - both
     - make signoff: SIGNOFF PASS at both levels (release bars); partition budgets fail at four figures
     - partition +10.8; top +10.5 (sign-off)
     - 0
     - partition +8.2; top +5.1 (sign-off)
     - 0
     - 0 at both levels
     - partition 27,391; top 54,807
     - 106,010 um2 die
   * - `release-1.3-rc1 <release-1.3-rc1.rst>`_
     - bee4523, flavour stage b0e287c (release clone)
     - rse_cluster
     - ECO stage with the partition port edit on release 1.2's final top, flavour stage; SIGNOFF PASS (record run, not the release bars); partition budgets pass
     - +10.3 (sign-off); -19.8 after the ECO route, before the flavour stage
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router markers after the ECO stage
     - 54,815
     - 106,010 um2 die
   * - `release-1.3 <release-1.3.rst>`_
     - 1b4c120 (release clone)
     - both
     - make signoff: SIGNOFF PASS at both levels (release bars); every own check passes, partition budgets with at least +24.8 ps
     - partition +10.8; top +10.3 (sign-off)
     - 0
     - partition +8.2; top +4.6 (sign-off)
     - 0
     - 0 at both levels
     - partition 27,391; top 54,815
     - 106,010 um2 die
