# Rigadoon-RSE

Rigadoon-RSE is the document scoring cluster of a search ranking accelerator,
built in ASAP7 for a core clock of 1.125 GHz at the slow corner. Candidate
documents arrive as 256-bit beats, a BM25 unit scores one every 4 cycles and
drops those below the query threshold, and the survivors pass a cascade of four
tree-ensemble stages. Each stage is one instance of the hardened partition
`rse_forest`, whose eight lanes walk depth-6 trees from their own node and leaf
SRAMs. Results leave on a 64-bit port, the model is loaded over the document
port, and the query parameters are written over APB. The cluster holds 67
SRAMs.

<img src="runs/images/rse_cluster_release11.png" width="220" alt="routed rse_cluster of release 1.1: four partitions around the spine">
<img src="runs/images/rse_forest_release11.png" width="150" alt="routed rse_forest of release 1.1: SRAM bands north and south, lanes and feature buffers between">

**Release 1.1 is commit 80f4ba4, and both levels are signed off.** From a
clean checkout with an empty build folder, `make signoff` rebuilt both levels
to GDS, the top's ECO stage included, in 17,966 s and ended with 16 of 16
steps passed ([runs/release-1.1](runs/release-1.1.rst)): `rse_forest` and
`rse_cluster` both give `SIGNOFF PASS` with the release bars, and the
project's own checks pass: flat timing, the partition budgets at all four
instances (`make cluster-budgets`), the load on every partition output
(`make cluster-loads`, at most 7.13 fF against 8), the clock report at both
levels (partitions within 11.1 ps of the top's registers at their ports
against 30 ps) and `make handoff`, whose SDCs are written by the timer. The
top's setup is +9.0 ps at SS and hold +0.4 ps at FF, 454.5 mW; the
partition's +8.0 and +9.8 ps, 104.6 mW. The table gives that release's
figures. One miss stays listed: flat timing of both netlists reads the top's
hold at FF 0.9 ps short at 13 `doc_data` input paths into `u_doc_input`,
which the top's sign-off passes at +0.39 ps. The two readings count the
inputs from different registers near the clock's mean, and the flow had
repaired them against a third (see the plan, Port budgets); flat timing now
fails on any negative figure, so it fails on release 1.1's results.
Release 1.0 (commit 64d79c6, [runs/release-1.0](runs/release-1.0.rst))
stays buildable from its commit.

Release 1.1 revised the partition budgets from flat timing of a routed,
extracted build, measures them and the partition clock window from the
reference that the partition's constraints use, places the partition clocks
at SS and FF at the clock-tree stage and trims them again on the extracted
tree in the ECO stage, with no figure from an earlier result as an input
([runs/budgets-1.1](runs/budgets-1.1.rst),
[runs/cluster-eco-4](runs/cluster-eco-4.rst)). Its first clean run
([runs/release-1.1-rc1](runs/release-1.1-rc1.rst)) failed; tracing its
clock showed long tree wires extracting slower than the tree stage's
estimate, which moved a partition's clock 39 ps and made its setup misses,
and the ECO stage's late edits are the fix (design review, findings of the
first release 1.1 run).

**The design as it stands is not signed off.** Release 1.2 changes the RTL,
the partition's constraints and the flow, and has not been laid out and
signed off at both levels yet. Its RTL fixes four defects of release 1.1,
each with a bench test that fails on the earlier RTL (design review, defects
in release 1.1's RTL and constraints): the apply boundary now lies at the
port, the core takes no parameter request before the APB side has left its
reset, a withdrawn apply never gives an acknowledge, and the partition's lane
count lives in one package (`rse_forest_pkg`) that the model loader reads too.
The partition's constraints now derate the SRAMs' setup and hold checks by
10% as the top's do. Release 1.1 carries all four defects, and its partition
was signed off with the SRAM pins held to 50 ps of setup and hold where the
plan budgets 55 ps. On the changed design the partition is signed off with the release bars
(`SIGNOFF PASS rse_forest`, 29 checks, setup +10.8 ps, hold +8.2 ps,
104.55 mW, in the `make signoff` run of commit 9156091,
[runs/release-1.2-rc1](runs/release-1.2-rc1.rst)). The top is not. Its
clock tree took three attempts. The first clean build stopped at the
global-route gate with setup -49.2 ps, its register tree trimmed on a
placement estimate that global route moved by up to 50 ps
([runs/cluster-cts-10](runs/cluster-cts-10.rst)). Clock wires repeated
every 35 um brought timing inside the gate but left `u_forest3` +45.2 ps
from the top's registers at its ports against 30 ps
([runs/cluster-cts-11](runs/cluster-cts-11.rst)). With the partition taps
trimmed again on the router's estimate after global route, the gate and the
clock report pass (setup -1.6 ps, hold +9.8 ps, partitions -14.6 to
+13.4 ps, [runs/cluster-cts-12](runs/cluster-cts-12.rst)). That build
routed with no marker and its routed clock report passes, but after the ECO
stage the top read setup -19.1 ps: a clock-gate enable from `res_ready`,
whose input buffer and gate placement put 78 um from the pin and 55 um from
the clock gate, and in flat timing 22 more endpoints. Flat timing also
found 0.1 ps of hold missing on one partition output, and the budget check
found the partitions' `rst_n` and `scan_in` arriving later than their
budgets (release-1.2-rc1). The ECO stage now moves such enable paths toward
their clock gates, which has not yet been run through the stage. The top's
sign-off has not ended on the changed design, and signoff/pending lists the
top's build as open. Release 1.2's top builds the clock tree for its routed wires
(a repeater at least every 35 um, tree nets above the leaves on M5 to M7,
the partition taps trimmed again and the window judged at global route),
isolates the partition outputs at placement and repairs input hold against
the routed reference in its ECO stage.
Figures below come from the runs named beside them, recorded in
[runs/](runs/README.rst) with their commits.

The RTL is frozen at commit 4aca62d. After it an RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 25 ps uncertainty | 888.9 ps, slack at least 0 | partition: +8.0 ps; top: +9.0 ps; flat: met in every instance (+8.0 ps), on every boundary path (into +175.8, out of +168.1 ps) and at the top (+9.0 ps) | release-1.1 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | partition: +9.8 ps; top: +0.4 ps at FF; flat: inside the instances +5.1 ps and on the boundary paths +43.8 ps at FF; top -0.9 ps at FF at 13 input paths (open, see above) | release-1.1 |
| Clock tree: port registers against the mean, clock-pin transition | within 44.4 ps (5% of the period); 60 ps at TT | top: 32.6 ps at SS, 30.2 ps at FF; 51.9 ps at TT; partition 28.1 ps, 21.8 ps; partitions -5.7 to +11.1 ps from the top's registers at their ports, against 30 ps | release-1.1 |
| APB clock, asynchronous | 5 ns | crossings pass | forest-route-3, cluster early run |
| Stage interval, unpruned, four depth-6 trees per lane | at most 48 cycles | 48 cycles | bench `test=workload` |
| BM25 rate | one document per 4 cycles | 4 cycles | bench `test=bm25_rate` |
| Node step | exactly 2 cycles | 2 cycles (24 steps in 48 cycles) | bench `test=workload` |
| Hand-off, score to the next stage's first feature beat | at most 8 cycles | assertion in `rse_cluster`, no failure in ten runs | bench, all runs |
| Partition size at `LANES` = 8 | about 26,000 cells, 16 SRAMs | 25,076 synthesized, 27,656 after the ECO stage | release-1.1 |
| Top size | about 16,000 cells, 3 SRAMs | 43,551 synthesized, 52,613 after the ECO stage (the plan gives the causes by unit) | release-1.1 |
| SLVT share | at most 25% | partition 6.2%; top 18.2%; cluster 10.1% | own check `vt-share-cluster`, release-1.1 |
| Static IR drop, 3% per rail | partition 0.5%, top 2.5% | partition 0.484% (sign-off, forest-route-3); top 1.62% VDD, 1.74% VSS (sign-off, 36 um bumps) | release-1.1 |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 100% / 99.6% | forest-route-3, doc/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 / 19; top 29 / 19 | forest-route-3, doc/verification.rst |
| DRC and LVS | no error beyond a stock block's | both levels: DRC, LVS and routing pass, no router marker | release-1.1 |

## Tools

The project needs the machine's sign-off command `signoff` (only its
`SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end,
OpenSTA, Verilator 5, Icarus Verilog, KLayout, and Python 3 with pytest and
docutils (`.ci/run` installs the Python packages).

## Use

    make test               # the CI checks; ends with 'test: N passed, N failed'
    make forest-place       # partition through detailed placement
    make forest-abstract    # partition routed to GDS, with its LEF and Liberty views
    make cluster-place      # top through placement, on the partition's abstract
    make cluster-final      # top routed to GDS
    make cluster-eco        # ECO stage on the routed top, its final result
    make signoff            # both levels from a clean checkout, sign-off (release bars) and own checks
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make flat-timing        # both levels flat in OpenSTA, with the partition budget figures
    make cluster-budgets    # those figures against the partition's budgets and input transition limit
    make cluster-loads      # load on every partition output in the routed top against the partition's set_load
    make scan-shift-forest scan-shift-cluster   # scan shift through every chain
    tb/run.sh               # the sixteen testbench runs in Verilator (make test runs them too)
    scripts/xcheck.sh       # four-state reset simulation in Icarus

`build/` holds every result and is never committed. Stages rerun when the
content of their inputs changes. Thread counts are pinned, since a stage's
result can follow its count (the router's does): 8 (`THREADS`) for every stage of the
partition and for the top up to global route, 12 (`CLUSTER_ROUTE_THREADS`)
for the top's detailed route, final stage and ECO stage. `make signoff` runs
its steps in lanes (`scripts/signoff_all.sh`): the partition's sign-off and
own checks beside the top's build, and the top's sign-off beside flat timing,
the top's own checks and the hand-off views. It needs about 30 GB of memory
while the top routes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM simulation models |
| `model/` | reference model and the case generator |
| `tests/` | model tests, generated cases, four-state reset bench, flow check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | make rules and Tcl hooks by level and stage |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `scripts/` | the project's own checks, layout pictures and the clock path trace (`clock_trace.tcl`, used in runs/cluster-eco-4) |
| `doc/` | specification, interface, plan, design review, verification, integration |
| `runs/` | run table, run records and layout pictures |
