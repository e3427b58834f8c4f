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

<img src="runs/images/rse_cluster_release13.png" width="220" alt="routed rse_cluster of release 1.3: four partitions around the spine">
<img src="runs/images/rse_forest_release12.png" width="150" alt="routed rse_forest of releases 1.2 and 1.3: SRAM bands north and south, lanes and feature buffers between">

**Release 1.3 is commit 1b4c120. Both levels give `SIGNOFF PASS` with the
release bars, and every one of the project's own checks passes.** `make
signoff` at that commit ended with 16 of 16 steps passed
([runs/release-1.3](runs/release-1.3.rst)). `rse_forest` gives `SIGNOFF
PASS` (29 checks, setup +10.8 ps, hold +8.2 ps, 104.55 mW) and `rse_cluster`
gives `SIGNOFF PASS` (30 checks, setup +10.3 ps, hold +4.6 ps, 456.0 mW). Flat timing of both netlists passes (top
setup +10.3 ps, hold +4.3 ps at FF, every instance met inside), as do the
partition budgets (least margin +24.8 ps, at `u_forest1`'s scan input), the
partition output loads, the clock report at both levels, scan shift, the
SLVT share and the hand-off views. Release 1.3 is release 1.2 with one more
edit in the top's ECO stage: the top cells of partition ports near or
beyond their budgets are spread along their run
([runs/release-1.3-rc1](runs/release-1.3-rc1.rst)), which brought
`u_forest1`'s `rst_n` from 262.6 to 139.1 ps against 180 and the scan ports
inside half the period. The run was made in the release clone, whose build
folder held builds of the same content, so only the top's abstract reran;
a rebuild from an empty build folder has not been run at this commit.

Release 1.2 (commit a1286b6, [runs/release-1.2](runs/release-1.2.rst)) gave
`SIGNOFF PASS` at both levels with the partition budget check failing at
four figures. It fixes four defects of release 1.1's RTL, each with a bench test
that fails on the earlier RTL (design review, defects in release 1.1's RTL
and constraints): the apply boundary now lies at the port, the core takes no
parameter request before the APB side has left its reset, a withdrawn apply
never gives an acknowledge, and the partition's lane count lives in one
package (`rse_forest_pkg`) that the model loader reads too. The partition's
constraints derate the SRAMs' setup and hold checks by 10%, as the top's do.
The top's clock tree is built for its routed wires: a repeater at least
every 35 um, tree nets above the leaves on M5 to M7, and the partition taps
trimmed again on the global router's estimate
([runs/cluster-cts-12](runs/cluster-cts-12.rst)). The top's ECO stage moves
late port registers to clock branches of their own and failing clock-gate
enable paths toward their gates, and a flavour stage after it takes up the
setup that its routed nets lose ([runs/release-1.2-rc2](runs/release-1.2-rc2.rst)).

Release 1.1 (commit 80f4ba4, [runs/release-1.1](runs/release-1.1.rst)) was
signed off at both levels from a clean checkout with flat timing's hold
0.9 ps short at 13 input paths, and carries the four defects. Release 1.0
(commit 64d79c6, [runs/release-1.0](runs/release-1.0.rst)) stays buildable
from its commit.

Figures below come from the runs named beside them, recorded in
[runs/](runs/README.rst) with their commits.

The RTL is frozen at commit 4aca62d. After it an RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 25 ps uncertainty | 888.9 ps, slack at least 0 | partition: +10.8 ps; top: +10.3 ps; flat: met in every instance (+10.8 ps), on every boundary path (into +158.6, out of +188.2 ps) and at the top (+10.3 ps) | release-1.3 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | partition: +8.2 ps; top: +4.6 ps at FF; flat: inside the instances +9.7 ps, on the boundary paths +4.3 ps and at the top +4.3 ps at FF | release-1.3 |
| Clock tree: port registers against the mean, clock-pin transition | within 44.4 ps (5% of the period); 60 ps at TT | sign-off's clock check passes at both levels; own report: top port registers within 15.8 ps of their mean at SS and 14.0 ps at FF, partition 16.0 and 17.2 ps; partitions -25.9 to +11.6 ps from the top's registers at their ports, against 30 ps | release-1.3 |
| APB clock, asynchronous | 5 ns | crossings pass | forest-route-3, cluster early run |
| Stage interval, unpruned, four depth-6 trees per lane | at most 48 cycles | 48 cycles | bench `test=workload` |
| BM25 rate | one document per 4 cycles | 4 cycles | bench `test=bm25_rate` |
| Node step | exactly 2 cycles | 2 cycles (24 steps in 48 cycles) | bench `test=workload` |
| Hand-off, score to the next stage's first feature beat | at most 8 cycles | assertion in `rse_cluster`, no failure in ten runs | bench, all runs |
| Partition size at `LANES` = 8 | about 26,000 cells, 16 SRAMs | 25,076 synthesized, 27,391 final | release-1.3 |
| Top size | about 16,000 cells, 3 SRAMs | 43,424 synthesized, 54,815 final (the plan gives the causes by unit) | release-1.3 |
| SLVT share | at most 25% | partition 6.1%; top 17.9%; cluster 10.0% | own check `vt-share-cluster`, release-1.3 |
| Static IR drop, 3% per rail | partition 0.5%, top 2.5% | partition 0.49% VDD, 0.47% VSS; top 1.62% VDD, 1.74% VSS (sign-off, 36 um bumps) | release-1.3 |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 100% / 99.6% | forest-route-3, doc/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 / 19; top 29 / 19 | forest-route-3, doc/verification.rst |
| DRC and LVS | no error beyond a stock block's | both levels: DRC, LVS and routing pass, no router marker | release-1.3 |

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
    make cluster-eco        # ECO stage on the routed top
    make cluster-vt         # flavour swap on the ECO database, the top's final result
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
for the top's detailed route, final stage and ECO stage, and 8 again for its
flavour stage. `make signoff` runs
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
