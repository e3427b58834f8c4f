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

<img src="runs/images/rse_cluster_route6.png" width="220" alt="routed rse_cluster (cluster-route-6): four partitions around the spine, standard cells coloured by unit, SRAMs hatched">
<img src="runs/images/rse_forest_route.png" width="150" alt="routed rse_forest (forest-route-3): SRAM bands north and south, lanes and feature buffers between">

**Release 1.0 is commit 64d79c6, and both levels are signed off.** From a
clean checkout with an empty build folder, `make signoff` rebuilt both levels
to GDS, the top's ECO stage included, in 19,414 s, and ended with 14 of 14
steps passed ([runs/release-1.0](runs/release-1.0.rst)): the partition
`rse_forest` and the top `rse_cluster` both give `SIGNOFF PASS` with the
release bars, and the project's own checks, flat timing and `make handoff`
pass. The figures in the table are that release's (forest-route-5;
cluster-route-6 with its ECO stage, [runs/cluster-eco-3](runs/cluster-eco-3.rst)).
Setup is +2.1 ps at SS and hold +8.8 ps at FF at the top. Port registers lie
within 38.1 ps of the mean (44.4 ps), and clock pins reach 53.6 ps at TT.
Power is 454.3 mW, and IR drop 1.62% VDD and 1.74% VSS against 2.5%. The
top's figures are its row in [runs/signoff.csv](runs/signoff.csv).

**The flow at this commit is that of release 1.1, which is not yet made.**
Measured from the register that the partition's constraints count from,
release 1.0's top kept every partition budget but the scan ports', while its
partition clocks lay up to 61 ps from the top's registers at their ports and
its feature and scan inputs reached the partitions with 167 to 512 ps edges
([runs/budgets-1.1](runs/budgets-1.1.rst)). Release 1.1 revises the budgets
from that flat timing, measures them and the clock window from one
reference (`make flat-timing`, `make cluster-budgets`), places the partition
clocks at SS and FF in the clock-tree stage with no figure from an earlier
result, drives every partition input at x4, limits the transition at every
input of the partition's view, and hands off SDCs written by the timer.
A first `make signoff` of that flow from a clean checkout (commit e66ee28,
[runs/release-1.1-rc1](runs/release-1.1-rc1.rst)) signed off the partition
but failed its own clock report (an SRAM 80.6 ps ahead of its lane against
75 ps); its top ended its ECO stage 22.9 ps short of setup in its own
logic, and routed, `u_forest1`'s clock lay 38.8 ps before the top's
registers at its ports against 30 ps, while every flat timing figure of
the partition ports lay inside the revised budgets (the top's sign-off
also failed port skew and the transition at `u_forest1`'s `rst_n`). The
partition rebuilt since with capped SRAM leads gives `SIGNOFF PASS` (setup
+8.0 ps, hold +9.8 ps, [runs/forest-route-8](runs/forest-route-8.rst)) and
passes its own clock report; its figures are the partition's rows in
[runs/signoff.csv](runs/signoff.csv). The top has been taken to global
route on it (setup +2.2 ps, no overflow, partition offsets within 20.2 ps,
[runs/cluster-cts-4](runs/cluster-cts-4.rst)), not further, so neither
level of release 1.1 is signed off. Traced on rc1's databases, the routed
drift came from long tree wires that extract slower than the tree stage's
estimate, and the same wires caused its setup misses
([runs/cluster-eco-4](runs/cluster-eco-4.rst)). The top's ECO stage now
reads the routed clock before timing repair: it trims each partition's clock
chain on the extracted tree, brings late port registers back, takes up
setup misses by leaf delay or by taking out a launching leaf's trim buffer,
buffers partition outputs that reach beyond 20 um (rc1 loaded them with up
to 21.0 fF against the partition's 8 fF) and isolates slow partition inputs.
On rc1's final database that stage's edits and repair passed legalisation
at setup +9.4 ps and hold +10.0 ps in the flow's constraints; its routing
was not finished, so no sign-off figure stands for it yet.
signoff/pending is empty.
Figures below come from the runs named beside them, recorded in
[runs/](runs/README.rst) with their commits.

The RTL is frozen at commit 4aca62d. After it an RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 25 ps uncertainty | 888.9 ps, slack at least 0 | partition: +20.4 ps; top: +2.1 ps; flat: met in every instance and on every boundary path (top +2.1 ps) | forest-route-5, cluster-eco-3 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | partition: +3.8 ps at FF; top: +8.8 ps at FF; flat: top +7.6 ps, inside the instances +2.8 ps at FF | forest-route-5, cluster-eco-3 |
| Clock tree: port registers against the mean, clock-pin transition | within 44.4 ps (5% of the period); 60 ps at TT | top: 38.1 ps at SS, 36.0 ps at FF; 53.6 ps at TT; partitions within 30 ps of the top's port registers as release 1.0's clock report counted them (-26.6 to +28.3 ps); counted from the partition's reference against the registers at its ports, -61.0 to +19.0 ps | cluster-eco-3, budgets-1.1 |
| APB clock, asynchronous | 5 ns | crossings pass | forest-route-3, cluster early run |
| Stage interval, unpruned, four depth-6 trees per lane | at most 48 cycles | 48 cycles | bench `test=workload` |
| BM25 rate | one document per 4 cycles | 4 cycles | bench `test=bm25_rate` |
| Node step | exactly 2 cycles | 2 cycles (24 steps in 48 cycles) | bench `test=workload` |
| Hand-off, score to the next stage's first feature beat | at most 8 cycles | assertion in `rse_cluster`, no failure in ten runs | bench, all runs |
| Partition size at `LANES` = 8 | about 26,000 cells, 16 SRAMs | 25,076 synthesized, 27,903 routed | forest-route-3 |
| Top size | about 16,000 cells, 3 SRAMs | 43,551 synthesized, 51,811 after the ECO stage (the plan gives the causes by unit) | cluster-route-6, cluster-eco-3 |
| SLVT share | at most 25% | partition 5.9% routed; top 18.5%; cluster 9.9% | own check `vt-share-cluster`, cluster-eco-3 |
| Static IR drop, 3% per rail | partition 0.5%, top 2.5% | partition 0.484% (sign-off); top 1.62% VDD, 1.74% VSS (sign-off, 36 um bumps) | forest-route-3, cluster-eco-3 |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 100% / 99.6% | forest-route-3, doc/verification.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 30 / 19; top 29 / 19 | forest-route-3, doc/verification.rst |
| DRC and LVS | no error beyond a stock block's | partition: pass; top: DRC, LVS and routing pass, no router marker | forest-route-5, cluster-eco-3 |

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
    tb/run.sh               # the ten testbench runs in Verilator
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
