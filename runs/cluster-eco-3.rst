cluster-eco-3: the top's ECO stage with delay cells at the north partitions' clock pins
=======================================================================================

Commit a3e0038, ``make cluster-eco CLUSTER_THREADS=12`` on the routed
database of cluster-route-6 (``6_final``, variant ``base``, on the partition
views of forest-route-5), 5,246 s in all. It is the stage of the second run
of cluster-eco-2 with one more edit: once the first edits are estimated, the
partitions whose port registers lay outside the clock report's window in
that run's own clock report get the chain of cells ahead of their clock pin
that centres their offsets (``flow/rse_cluster/eco_block_clock.tcl``, the
offsets in ``ECO_BLOCK_OFFSETS``). Two earlier tries of that edit took the
offsets from the stage's own estimate before routing; it read them 21 to 27
ps above the routed result's clock report, and they were stopped before
routing. The stage's own lines::

    [INFO FLW-0893] 9 clock leaf nets split by 14 buffers, 38 registers on the new branches
    [INFO FLW-0894] 29 late leaf drivers of port registers: 37 trim buffers taken out, 53 tree cells to SLVT
    [INFO FLW-0899] u_forest0: port registers at WC -12.3, BC -47.0 ps from the top's; BUFx4_ASAP7_75t_L ahead of its clock pin, WC +34.9, BC +19.0 ps later there, expected at WC +22.6, BC -28.0 ps
    [INFO FLW-0899] u_forest1: port registers at WC -8.4, BC -43.3 ps from the top's; BUFx4_ASAP7_75t_L ahead of its clock pin, WC +34.3, BC +18.4 ps later there, expected at WC +25.9, BC -24.9 ps
    [INFO FLW-0899] u_forest2: port registers at WC +15.6, BC -12.2 ps from the top's, kept
    [INFO FLW-0899] u_forest3: port registers at WC +15.5, BC -12.3 ps from the top's, kept
    worst slack max 12.78                    (after repair)
    worst slack min 10.01
    [INFO FLW-0881] ECO cells added: 641 (40 removed)
    [INFO FLW-0881] ECO cells resized: 54 (0 to another footprint)
    [INFO FLW-0881] ECO cells moved: 0
    [INFO FLW-0889] ECO nets given local guides: 157
    [INFO FLW-0882] ECO nets rerouted: 1339 (45 for a wire cut over a pin, 0 others)
    [INFO FLW-0882] ECO router: 4937 s in 1 run(s), 0 markers
    worst slack max 2.14                     (routed, extracted)
    worst slack min 8.82

The router's markers after each pass were 3,202, 947, 864, 87, 14, 1, 1
and 0.

Own checks and flat timing
--------------------------

``make clock-report-cluster`` (one session a corner, the final database with
its SPEF)::

    rse_cluster at SS: clk registers 10282, mean 509.1 ps; port registers 590, mean 498.4 ps
      u_forest0    pin    219.1  + block    303.5  =    522.6  top    498.4  offset  +24.2  transition   46.6  limit   64.1
      u_forest1    pin    223.2  + block    303.5  =    526.7  top    498.4  offset  +28.3  transition   48.4  limit   64.1
      u_forest2    pin    210.5  + block    303.5  =    514.0  top    498.4  offset  +15.6  transition   19.7  limit   64.1
      u_forest3    pin    210.4  + block    303.5  =    513.9  top    498.4  offset  +15.5  transition   19.7  limit   64.1
    rse_cluster at FF: clk registers 10282, mean 327.7 ps; port registers 590, mean 347.0 ps
      u_forest0    pin    131.8  + block    188.6  =    320.4  top    347.0  offset  -26.6  transition   25.0  limit   30.8
      u_forest1    pin    135.4  + block    188.6  =    324.0  top    347.0  offset  -23.0  transition   26.2  limit   30.8
      u_forest2    pin    146.1  + block    188.6  =    334.7  top    347.0  offset  -12.2  transition   11.8  limit   30.8
      u_forest3    pin    146.0  + block    188.6  =    334.6  top    347.0  offset  -12.3  transition   11.8  limit   30.8
    clock report rse_forest SS: PASS     clock report rse_forest FF: PASS
    clock report rse_cluster SS: PASS    clock report rse_cluster FF: PASS

The north pins came within 1.6 to 2.4 ps of the stage's expectation. Their
transition rose to 46.6 and 48.4 ps at SS (25.0 and 26.2 ps at FF) behind
the BUFx4, inside the limits that the partition's own clock port sets.

``make vt-share-cluster``::

    rse_cluster             51811    9603  18.5%   17418  33.6%   24790  47.8%
    rse_cluster whole      163423   16215   9.9%   39098  23.9%  108110  66.2%  (rse_cluster + 4 x rse_forest)
    vt share: PASS (SLVT at most 25% at every level)

``make scan-shift-cluster``: ``SCAN SHIFT PASS (rse_cluster, 24 chains)``.

``make flat-timing FLAT_DIR=build/flat_timing_7eco3``: 4 sessions, 0 figures
with negative slack. Worst slack in ps, functional mode, against the second
run of cluster-eco-2:

============================  ===============  ===============
Path                          cluster-eco-2    cluster-eco-3
============================  ===============  ===============
setup SS, inside instances    +20.4            +20.4
setup SS, top                 +2.2             +2.1
setup SS, into u_forest0/1    +43.6 / +113.6   +69.3 / +139.5
setup SS, out of u_forest0    +250.2           +219.4
hold FF, inside u_forest0/1   +3.6 / +3.3      +2.8 / +2.8
hold FF, inside u_forest2/3   +3.6 / +3.6      +3.6 / +3.6
hold FF, top                  +1.4             +7.6
hold FF, into u_forest0/1     +106.6 / +126.9  +84.9 / +105.7
hold FF, out of u_forest0/1   +18.9 / +26.7    +38.1 / +45.5
============================  ===============  ===============

Hold inside the north instances lost 0.5 to 0.8 ps with the slower edge at
their pins; it stays inside the 4 to 6 ps that flat timing costs a block
against its own sign-off (+3.8 ps alone).

Sign-off
--------

``signoff run signoff/rse_cluster.toml -j 8 --record --out build/signoff/rse_cluster-record``
on this result (the configuration's default stage, ``7_eco``), with the
pending rows of slack, clocks and record removed, at commit a3e0038's flow::

    SIGNOFF PASS rse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=43551 die_area_um2=1.0601e+05 cell_area_um2=8210.9 wire_length_um=4.5317e+05
             power_mw=454.32 setup_slack_ns=0.00214 hold_slack_ns=0.008816 timed_endpoints=47186

Checks that passed and their times: lock, placement, size, design,
structure, parasitics, equiv, electrical, slack (36 items), corners, grid,
crossings, bench, coverage, macros, power, exceptions, constrained, clocks
(16 items), sdc, lvs, gatesim, ir, routing, mutants, rtl, drc (1,946 s),
levels and goals. The run's figures are the top's row in runs/signoff.csv.

=======================  ==============================  ==============================
Item                     cluster-eco-2, second run       cluster-eco-3
=======================  ==============================  ==============================
setup, func, SS          +2.2 ps                         +2.1 ps
hold, func, FF           +8.4 ps                         +8.8 ps
port_skew, clk, SS / FF  38.1 / 36.0 ps                  38.1 / 36.0 ps (44.4 ps)
own clock report, FF     fails (-47.0, -43.3 ps)         passes (-26.6, -23.0 ps)
IR, VDD / VSS            1.62% / 1.74%                   1.62% / 1.74%
DRC, LVS, routing        pass                            pass
=======================  ==============================  ==============================

``make cluster-abstract handoff FLAT_DIR=build/flat_timing_7eco3`` then wrote
the views of both levels, with the flat timing reports, to build/handoff
(41 files in SHA256SUMS).
