cluster-cts-4: the top's partition taps on release 1.1's partitions, judged at the clock-tree stage
===================================================================================================

Three clock-tree results of the top, each read with the own clock report
(``make clock-report-cluster`` with the tree stage's database and no SPEF)
at SS and FF:

* **rc1**: release-1.1-rc1's top (commit e66ee28), built on forest-route-7.
* **base**: ``make build/rse_cluster/base/grt.ok THREADS=8`` at commit
  5364c5b's flow, on forest-route-8's partition as its second ECO version
  left it (reference 277.8 ps at SS, 176.2 ps at FF; the final ECO version
  moved them by 0.2 ps at most).
* **retrim**: base's placement (``3_place.odb`` copied) through the
  clock-tree stage of the commit that adds this record, which measures each
  partition's offsets again once every tap is hung and makes its delay
  chain one buffer longer or shorter while that lowers the larger offset
  (``cluster_retrim_forest_clocks``), at 4 threads; then global route at 8.

The own clock report first read rc1's database with the platform's clock
wires (51 ohm/um) and put ``u_forest0`` and ``u_forest1`` at -57.8 and
-62.4 ps (SS), against the stage's own +10.9 and +2.2 ps; with clock wires on
M5, as the tree stages estimate them, its figures equal the stage's lines
(R3 of the design review). The offsets below are the report's, reference
register against the mean of the top's 284 registers at that instance's
ports, window 30 ps:

==========  ===============  ===============  ===============  ===============
Run         u_forest0        u_forest1        u_forest2        u_forest3
            SS / FF          SS / FF          SS / FF          SS / FF
==========  ===============  ===============  ===============  ===============
rc1         +10.9 / +1.8     +2.2 / -2.9      +2.1 / +15.5     +4.5 / +16.4
base        +1.2 / +4.1      -11.1 / -0.3     -17.4 / +6.6     -37.6 / -4.1
retrim      +1.2 / +4.1      +6.3 / +10.1     -17.4 / +6.6     -20.2 / +6.5
==========  ===============  ===============  ===============  ===============

In base, ``u_forest3`` was already at -36.4 / -3.7 ps before repair
(``4_1_tree.odb``): the tap's choice predicts every candidate net with the
tap delay measured on one of them, and one more delay buffer, worth about
+25 ps at SS and +15 ps at FF there, would have lowered the larger offset.
The retrim's lines::

    [INFO FLW-0878] u_forest0: larger offset 3.9 ps, +0 delay buffers, now 3.9 ps
    [INFO FLW-0878] u_forest1: larger offset 12.6 ps, +1 delay buffers, now 8.4 ps
    [INFO FLW-0878] u_forest2: larger offset 17.3 ps, +0 delay buffers, now 17.3 ps
    [INFO FLW-0878] u_forest3: larger offset 36.4 ps, +1 delay buffers, now 19.4 ps

(before repair; the table gives the stage's figures after repair). Clock-pin
transitions were 20.4 to 22.4 ps at SS against 63.8 ps in every run.

Global route (flow's constraints, the route gate's floors -25 / -5 ps):

==========  ========  ============  ============  ============  ============
Run         Overflow  Setup SS      Hold SS       Setup FF      Hold FF
==========  ========  ============  ============  ============  ============
rc1         0         -16.6 ps      +19.9 ps      +182.2 ps     +9.4 ps
base        0         +2.2 ps       +20.0 ps      +193.7 ps     +9.3 ps
retrim      0         +2.2 ps       +20.0 ps      +193.7 ps     +9.3 ps
==========  ========  ============  ============  ============  ============

The retrim changed no worst figure at global route: the worst paths lie in
the top's own logic (``u_bm25``), and the endpoint lists of the two runs
first differ at their 29th line. rc1's worst path runs from ``u_param_sync/idf[97]`` (clock 584.3 ps) to
``u_bm25/partial_low[17]`` (clock 452.2 ps): 132 ps of skew against it. No
top in this record was routed in detail.
