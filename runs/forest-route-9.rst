forest-route-9: the partition of release 1.2, with the SRAM check derate
=========================================================================

The partition rebuilt from commit 6c8a242 in a fresh clone with an empty
build folder (``make signoff-build-forest``, 8 threads, 57 minutes), the
first build with the 10% derate on the SRAMs' setup and hold checks in its
constraints. Stage times: synthesis 60 s, floorplan 55 s, placement 141 s,
clock tree 239 s, global route 174 s, detailed route 1,399 s, final 112 s,
ECO 953 s.

Global route: no overflow, setup -7.8 ps at SS in the flow's constraints
(``scan_en`` into a clock gate's test enable, which sign-off holds by case
analysis), hold +10.0 ps at FF. The final stage read setup -15.1 ps and hold
+1.9 ps. The ECO stage delayed five capture leaves, repaired slew, setup and
hold (40 cells added, 7 swapped to a faster flavour, 1 cloned), rerouted 98
nets in 841 s with 0 markers, and ended at setup -12.72 ps, hold +8.15 ps.

Sign-off of the ECO database failed setup at SS on three endpoints of lane
1's feature select::

    fail setup/func/SS: -0.012724 ns (at least 0),
    g_lane[1].u_lane/u_node_ram/u_ram/rd_out[26] to g_lane[1].u_lane/feature[7]$_DFF_P_/D;
    3 of 7595 endpoints miss, by 0.02581 ns in all

On the final stage's database the same path had +10.5 ps. The ECO stage's
slew repair had put a buffer (``wire5155``, BUFx16f) on the 61-load fanout
of the node word's bit 26, and the routed wire from it to the next buffer
came 61 ps long, where the repair had estimated the new net from placement::

    g_lane[1].u_lane/wire5155/Y    615.3 ps
    g_lane[1].u_lane/place2619/A   676.4 ps
    g_lane[1].u_lane/place2619/Y   766.0 ps   BUFx2, 24 loads, 18.3 fF

A second repair on the routed database was tried first and crashed in the
resizer (signal 11 in ``grt::GlobalRouter::getPinGridPositions``, then in
``addDirtyNet`` with buffer removal left out), with or without the nets'
routing guides. The flow therefore gained a stage of its own after the ECO
stage, ``8_vt`` (``flow/common/eco_vt.tcl``): the largest stage delay on
the worst setup path whose cell has a faster flavour of the same footprint is
swapped, RVT to LVT or LVT to SLVT, until setup has 10 ps, and a swap that
takes hold below 5 ps is undone. No wire moves. It made 32 swaps (2 to SLVT),
none undone, and the flow read setup +10.79 ps and hold +8.15 ps.

The partition's views written from ``8_vt`` (LEF, Liberty at SS, FF and TT,
and the reference files) are byte for byte those written from the ECO
database, so the top that was being built on them needs no new run.

Sign-off of ``8_vt``: ``SIGNOFF PASS rse_forest: 28 passed``, with its figures
recorded in ``runs/signoff.csv`` (``--record``, not a release run).

=========================  ===================  =====================
Figure                     release 1.1          forest-route-9
=========================  ===================  =====================
SRAM check derate          none                 1.10 at both edges
setup at SS (ps)           +8.0                 +10.8
hold at FF (ps)            +9.8                 +8.2
power (mW)                 104.57               104.55
cells, sign-off count      27,656               27,391
SLVT share                 6.2%                 6.1% (ECO database)
=========================  ===================  =====================

The own checks of the release clone (``test-xcheck``, ``forest-check``,
``scan-shift-forest``, ``clock-report-forest``, ``vt-share-forest``) passed
on the ECO database before the flavour stage was added. On ``8_vt`` only the
sign-off was run; the scan shift and clock report, whose inputs the swap does
not change in function or wiring, were not run on it again.
