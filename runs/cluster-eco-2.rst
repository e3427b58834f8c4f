cluster-eco-2: the top's ECO stage on cluster-route-6, signed off and run again
===============================================================================

Both runs start from the routed database of cluster-route-6 (``6_final``,
variant ``base``, on the partition views of forest-route-5) and run the ECO
stage at ``CLUSTER_THREADS=12``. The first is the run recorded at the end of
cluster-route-6 (commit 15748f2's stage); this record adds its sign-off, the
faults that sign-off found in the stage, their fixes (c7e7e42) and the second
run.

Sign-off of the first ECO result
--------------------------------

``signoff run signoff/rse_cluster.toml -j 8 --out build/signoff/rse_cluster-7eco``
on the first ``7_eco`` (the configuration's default stage)::

    SIGNOFF FAIL rse_cluster (not signed off): 21 passed; failed: equiv, rtl, structure, drc, lvs, electrical; open: slack, clocks, record
    fail loop: 24 combinational loops not listed under [[allow]] what = "loop": (eco_port_buffer_0), (eco_port_buffer_1), ...
    fail drivers: 24 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    fail slew/func/SS: 3 pins over; worst eco_port_buffer_20/A 0.3709 ns (at most 0.32)
    fail gds/wires: 57508 wires, vias or pins of the database are missing from the GDS: on M2 at 137.367 190.935 um, ...
    fail setup/func/SS: -0.060422 ns, u_doc_input/buffer_read$_SDFF_PN0_/QN to u_model_loader/load_data[11]$_DFF_P_/D; 48 of 23469 endpoints miss
    fail hold/func/FF: -0.01298 ns, scan_in[18] to u_doc_input/g_fifo[5].data[16]$_DFF_P_/SI; 2 of 22890 endpoints miss
    fail port_skew/func/SS/clk: 0.082881 ns (at most 0.044445), u_doc_input/g_fifo[5].data[16]$_DFF_P_/CLK at 0.5565, mean 0.4736; 4 of 603 port registers over
    fail slew/func/TT: 93.021 ps (at most 60), u_doc_input/g_fifo[2].data[148]$_DFF_P_/CLK; 4 of 10956 pins over

==========  ==========================================  ==========================================
Check       cluster-route-6, 6_final                    first ECO result
==========  ==========================================  ==========================================
slack       setup +1.3 ps at SS; hold -11.9 ps at FF    setup -60.4 ps at SS (48 endpoints); hold
            (119 endpoints)                             -13.0 ps at FF (2 endpoints)
clocks      436 of 603 port registers over (65.5 ps);   4 of 603 port registers over (82.9 ps);
            22 clock pins over 60 ps at TT (129.0 ps)   4 clock pins over 60 ps at TT (93.0 ps)
structure   passes                                      24 loops at the scan outputs
equiv, rtl  pass                                        16 scan outputs differ, 24 loops
electrical  passes                                      3 pins over (the ECO's port buffers)
drc, lvs    pass                                        57,508 shapes of the database not in the GDS
==========  ==========================================  ==========================================

The clock edits did most of what they were for: the port-register window
went from 436 registers over to 4, and the slow clock pins from 22 to 4.
Each of the rest is a fault of the stage, found in the reports:

- Loops at the scan outputs. The stage gave each scan output a buffer and
  moved the port onto a new net; the old net kept the port's name, which the
  netlist writer gives the port, so each buffer drove its own input. The
  top's scan outputs already have a buffer each from the placement stage. The
  port now keeps its net (the driver and its other loads move), and a port
  whose net holds only its driver gets no buffer.
- Setup -60.4 ps. The worst path runs from the feature bus select
  ``u_doc_input/buffer_read`` through four hold buffers (``hold14876``,
  ``hold14793``, ``hold14744``, ``hold14794``, about 200 ps at SS) to the
  model loader. The stage read +2.2 ps after its repairs and -60.4 ps after
  routing and extraction, because repair worked on the final SPEF alone and
  every net that it made had no wire. The nets are now estimated from
  placement, the SPEF is read again over the routed ones, and the nets that
  the clock edits changed are estimated once more; hold repair keeps the
  setup margin. A first try that estimated before the clock edits stopped
  the resizer (``[ERROR EST-0104] inconsistent parasitics state``), so the
  estimate follows the edits.
- Port register 82.9 ps late. ``u_doc_input/g_fifo[5].data[16]`` (the first
  register of the chain from ``scan_in[18]``, which sign-off counts as a port
  register) was moved onto a split buffer 106 um from its leaf driver, which
  added the buffer's delay to the wire's. A split group that holds a port
  register now takes its buffer's input from the net above the leaf buffer,
  and registers reached from a scan port count as port registers.
- Clock pin 93 ps at TT. ``u_doc_input/g_fifo[2].data[148]`` sat on a split
  whose one buffer stood at the centre of 13 slow registers on both sides of
  the driver, 4.7 um from it, so the wires stayed as long. The slow registers
  are now grouped around the farthest one, within ``ECO_CLOCK_NEAR`` (15 um),
  a buffer for each group.
- GDS. The DEF that the ECO session wrote after its detailed route drew the
  wires in a compact form without the router's patches, and the stream lost
  57,508 shapes. The same database written to DEF in a session of its own
  carries the patches (``RECT``), as 6_final.def does; streamed from that DEF,
  ``signoff run --only lvs -D variant=ecotest`` passes (7 of 7, the
  ``gds/wires`` item included). The GDS rules of both levels now write the
  DEF so (``flow/common/eco_def.tcl``).

The flat hold figure of cluster-route-6 (-24.8 ps at FF against sign-off's
-11.9 ps) is explained by the reference pin of the port budgets: the SDC
references each budget to the register nearest the mean clock arrival of
all the clock's registers. Flat timing sees the partitions' registers and
picks ``u_forest2/u_features/g_beat[0].beat[179]`` (271.5 ps at FF);
sign-off reads the partitions as abstracts and picks a top register
(``u_cascade/g_stage[1].u_buffer/g_entry[2].score_value[1]``, 284.2 ps at FF
in the first ECO result's sign-off). The 12.7 ps between the two references
is about the 12.9 ps between the two hold figures; the two come from
different databases (6_final and the first ECO result), so the comparison on
one database waits for the flat timing of the second run.

The second run
--------------

Commit c7e7e42, ``make cluster-eco CLUSTER_THREADS=12`` on the same
``6_final``, 4,805 s in all. The stage's own lines::

    worst slack max 1.33                     (6_final, its SPEF, before any edit)
    worst slack min -11.90
    [INFO FLW-0896] ECO scan output buffers: 0
    [INFO FLW-0893] 9 clock leaf nets split by 14 buffers, 38 registers on the new branches
    [INFO FLW-0893] clknet_leaf_13_u_doc_input\/g_fifo\[5\].entry_clock: 2 of 14 registers (1 port registers) on eco_clock_split_12, fed from clknet_1_0_0_u_doc_input\/g_fifo\[5\].entry_clock, 106.3 um from the driver
    [INFO FLW-0894] 29 late leaf drivers of port registers: 37 trim buffers taken out, 53 tree cells to SLVT
    [INFO FLW-0897] ECO edits: 53 nets estimated from placement, the others from the SPEF
    worst slack max 1.33                     (after the edits)
    worst slack min -25.62
    [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 231 hold buffers.
    worst slack max 12.78                    (after repair)
    worst slack min 10.01
    [INFO FLW-0881] ECO cells added: 639 (40 removed)
    [INFO FLW-0881] ECO cells resized: 54 (0 to another footprint)
    [INFO FLW-0881] ECO cells moved: 0
    [INFO FLW-0889] ECO nets given local guides: 157
    [INFO FLW-0882] ECO nets rerouted: 1335 (45 for a wire cut over a pin, 0 others)
    [INFO FLW-0882] ECO router: 4587 s in 1 run(s), 0 markers
    worst slack max 2.16                     (routed, extracted)
    worst slack min 8.35

The router's markers after each pass were 3,237, 958, 859, 88, 4, 4 and 0
(``ECO_ROUTE_ITERATIONS`` raised from 6 to 10; the first run stopped at 2
after its sixth pass). With the new nets estimated, the stage's figures
before and after routing now part by 10.6 ps of setup and 1.7 ps of hold,
against 62.7 and 23.0 ps in the first run. The router still takes about as
long as in the first run (4,587 s against 4,536 s) for 1,335 nets, most of
it in the first pass over the whole die, so its time is not yet bounded by
the change.

Sign-off of the second ECO result
---------------------------------

``signoff run signoff/rse_cluster.toml -j 8 --out build/signoff/rse_cluster-7eco2``
(the configuration's default stage, ``7_eco``), from commit c7e7e42::

    SIGNOFF FAIL rse_cluster (not signed off): 27 passed; failed: slack, clocks; open: record
    fail pending/*: nothing fails under the pending row rse_cluster:slack: remove the row
    fail pending/*: nothing fails under the pending row rse_cluster:clocks: remove the row
    figures: ... cell_area_um2=8210.7 wire_length_um=4.5314e+05 power_mw=454.32
             setup_slack_ns=0.002161 hold_slack_ns=0.008351 timed_endpoints=47186

Every check passes; ``slack`` and ``clocks`` fail only because their rows in
signoff/pending cover nothing any more, and ``record`` waits for a run with
``--record``. The items that were open:

=======================  ==============================  ==============================
Item                     6_final (cluster-route-6)       second ECO result
=======================  ==============================  ==============================
setup, func, SS          +1.3 ps                         +2.2 ps
hold, func, FF           -11.9 ps, 119 endpoints         +8.4 ps
hold, func, SS           met                             +21.8 ps
port_skew, clk, SS       65.5 ps, 436 of 603 over        38.1 ps, 0 over (44.4 ps)
port_skew, clk, FF       64.9 ps                         36.0 ps
clock-pin slew, TT       129.0 ps, 22 pins over 60 ps    53.6 ps, 0 over
IR, VDD / VSS            1.62% / 1.74%                   1.62% / 1.74%
power                    454.3 mW                        454.3 mW
drc, lvs, routing        pass                            pass
=======================  ==============================  ==============================

Own checks and flat timing on the second ECO result
---------------------------------------------------

``make flat-timing FLAT_DIR=build/flat_timing_7eco2`` (both final netlists
with their SPEF, func and shift, SS and FF)::

    flat timing complete: 4 sessions, 0 figures with negative slack
    func ss setup  u_forest0..3 endpoints +20.4   top +2.2
    func ss setup  into u_forest0 +43.6, u_forest1 +113.6, u_forest2 +254.9, u_forest3 +236.3
    func ss setup  out of u_forest0..3 +250.2 to +385.4
    func ff hold   u_forest0..3 endpoints +3.3 to +3.6   top +1.4
    func ff hold   into u_forest0..3 +57.4 to +126.9, out of them +18.9 to +38.4
    shift ss setup top +509.0

``make scan-shift-cluster``: ``SCAN SHIFT PASS (rse_cluster, 24 chains)``,
10,956 flops, all on chains.

``make clock-report-cluster``::

    rse_cluster at SS: clk port registers 590, mean 498.4 ps; clock pins worst 61.9 ps at SS (4 over 60 ps)
      u_forest0 offset -12.3   u_forest1 -8.4   u_forest2 +15.6   u_forest3 +15.5
    clock report rse_cluster SS: PASS
    rse_cluster at FF: clk port registers 590, mean 346.9 ps; 5,108 hold buffers in the design
      u_forest0 offset -47.0   u_forest1 -43.3   u_forest2 -12.2   u_forest3 -12.3
    FAIL: u_forest0 port registers lie -47.0 ps from the top's
    FAIL: u_forest1 port registers lie -43.3 ps from the top's
    clock report rse_cluster FF: FAIL

The clock-pin transition limit of 60 ps applies at TT, where sign-off reads
53.6 ps; the SS figure is reported only. The partitions' taps are balanced at
SS by the clock-tree stage, and the
top's port registers, behind long gated wires whose delay does not scale
with the corner, move less from SS to FF (498.4 to 346.9 ps) than the
partitions' port registers (303.5 to 188.6 ps inside the partition). The
north pair, whose clock pins arrive earliest (111.4 and 115.0 ps at FF,
against 146.2 ps for the south pair), falls out of the 30 ps window at FF.

``python3 scripts/vt_share.py --limit 25`` on this result's netlist (the
command of ``make vt-share-cluster``, run by hand because that target, named
after the failing clock report on one make line, did not run)::

    rse_cluster             51809    9603  18.5%   17416  33.6%   24790  47.8%
    rse_cluster whole      163421   16215   9.9%   39096  23.9%  108110  66.2%  (rse_cluster + 4 x rse_forest)
    vt share: PASS (SLVT at most 25% at every level)

Partition budgets measured in the routed top
--------------------------------------------

``make cluster-budgets CLUSTER_BUDGET_STAGE=6_final`` on cluster-route-6's routed
database with its SPEF (build/rse_cluster/base/budgets_6_final.rpt), after
two fixes to its script: the timing graph is built before the first pin
property is read (the first try crashed with signal 11 in
``Graph::pinVertices``), and only the partition instances are read, not the
tap buffers named after them (``STA-0363`` on ``u_forest0_clock_buffer/clk``)::

    period 888.9 ps, partition insertion 278.1 ps at SS, 185.2 ps at FF
    instance   group        max(ps)    min(ps)  slack(ps)  worst_pin
    u_forest0  features       307.3       36.5      219.1  u_forest0/feat_data[13]
    u_forest0  reset          118.8       17.8      339.3  u_forest0/rst_n
    u_forest0  scan_in        452.0      102.4      118.7  u_forest0/scan_in[1]
    u_forest0  results        133.3          -      507.3  u_forest0/score_valid
    u_forest0  scan_out       414.7          -      262.4  u_forest0/scan_out[1]
    u_forest1  features       376.3       36.6      200.2  u_forest1/feat_data[11]
    u_forest1  reset          171.6       37.9      285.9  u_forest1/rst_n
    u_forest1  scan_in        418.3       67.8      171.8  u_forest1/scan_in[3]
    u_forest1  results        180.5          -      495.1  u_forest1/score_data[19]
    u_forest1  scan_out       424.1          -      277.9  u_forest1/scan_out[2]
    u_forest2  features       210.7      -17.3      325.7  u_forest2/feat_data[100]
    u_forest2  reset          142.6       16.2      302.7  u_forest2/rst_n
    u_forest2  scan_in        300.8        7.5      281.4  u_forest2/scan_in[0]
    u_forest2  results        131.0          -      519.9  u_forest2/score_valid
    u_forest2  scan_out       292.6          -      398.4  u_forest2/scan_out[2]
    u_forest3  features       213.0       -5.4      274.5  u_forest3/feat_data[23]
    u_forest3  reset          125.2        3.6      320.2  u_forest3/rst_n
    u_forest3  scan_in        304.2        5.9      280.6  u_forest3/scan_in[3]
    u_forest3  results        132.4          -      499.8  u_forest3/score_data[0]
    u_forest3  scan_out       324.1          -      378.8  u_forest3/scan_out[3]
    worst features  max 376.3 ps, earliest change -17.3 ps
    worst reset     max 171.6 ps, earliest change 3.6 ps
    worst scan_in   max 452.0 ps, earliest change 5.9 ps
    worst results   max 180.5 ps
    worst scan_out  max 424.1 ps

The plan compares these with the budgets.
