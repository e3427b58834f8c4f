Rigadoon-RSE verification
=========================

The cluster is tested at the ports of ``rse_cluster``. A self-checking
testbench sends generated packet streams and APB traffic and compares every
result, counter and status bit with an untimed reference model. It runs in
Verilator, which is two-state, at the functional clock periods. A short
four-state simulation in Icarus Verilog checks that the control outputs are
known after reset. The sign-off command measures line and branch coverage and
mutant detection on the testbench runs.

Reference model
---------------

``model/rse_model.py`` is exact at the ports and untimed. It computes the BM25
score in the fixed-point form of the specification, walks the trees with the
six-word limit and the model-error rules, and applies the stage thresholds in
order. A model load or an apply acts between two documents, so the model scores
a stream one packet at a time. Its unit tests (``tests/test_model.py``, run by
pytest) hold a worked BM25 document, the saturation limits and the corrupt-tree
cases.

Cases
-----

``model/gen_cases.py`` writes the cases in ``tests/cases`` from the model, with
a fixed seed for each run. A run has four files: the beats of the document
port, the expected outcome of every document, the parameter sets, and the
counts with the packet index at which each segment ends. The expected outcome
is given under every parameter set of the run, because the set that applies
to a document depends on when an apply completes. A segment ends with a
document that passes under every set, so its result shows that every earlier
document has been counted. ``python3 model/gen_cases.py --out DIR`` writes files
identical to the committed ones, which was last checked on commit 1803be0 with
the working tree.

Testbench
---------

``tb/rse_tb.sv`` holds the cluster as ``dut``. ``clk`` runs at ``+period_ns``
(888.9 ps by default) and ``pclk`` at 5 ns. Outputs are sampled at the rising
edge of ``clk`` and inputs change 0.1 ns later, so a zero-delay netlist sees no
race. The document driver leaves random gaps between beats. The result port
is always ready, ready at random, stalled periodically or held off, as the
run requires. ``tb/run.sh`` builds the testbench with Verilator
(``--x-initial unique``) and runs the sixteen tests from the repository root.
``BENCH_DIR`` sets its build folder (``build/h_bench``) and ``RTL_DIR`` the RTL
folder (``rtl``). The two ``lanes`` runs each need a build of their own, made
from a copy of the RTL in which only ``LANES`` of ``rse_forest_pkg`` is changed.
``power_up`` is run once per seed with ``+verilator+rand+reset+2
+verilator+seed+N``, for N = 1 to ``POWER_UP_SEEDS`` (200), and passes only if
every seed passes.

Every run makes these checks:

- Results arrive in document order, with the document ID and the running
  score of an allowed parameter set, and no result arrives without a document.
- ``res_data`` and ``res_valid`` hold while a result is stalled.
- ``doc_ready`` is low from the fourth cycle of a core reset and while the core
  has no applied set. ``apb_pready`` is low from the fourth ``pclk`` cycle of an
  APB reset, and no APB transfer has a wait state outside a reset.
- The counters and the model-error bit match the model after every segment,
  read through a snapshot.
- A run fails after 6,000 cycles without a result while results are due and
  the result port is ready, and after 100 us of simulated time.
- The hand-off assertion in the cluster RTL (score of stage p to the first
  feature beat of stage p+1 within 8 cycles) is active, because Verilator
  enables assertions by default.

Runs
~~~~

The design review names some runs by earlier names. Its ``saturate``,
``query_change``, ``corrupt_model`` and ``pruning`` are ``saturated``,
``apply``, ``model_error`` and ``prune`` here, and its ``survivors`` case (R2) is
covered by ``back_to_back``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``workload``
     - 180 documents that all pass, trees of depth 6, no gaps. Gives the
       stage interval.
     - R7
   * - ``bm25_rate``
     - 640 documents, 1 in 24 passes BM25. Gives the BM25 interval.
     - R1
   * - ``saturated``
     - 421 documents, 1 in 12 passes BM25 and no stage prunes. Features are
       chosen so that a beat read from another slot changes the score. Gives
       the beat FIFO peak.
     - R1
   * - ``back_to_back``
     - 320 documents with no gaps, stage depths 1, 3, 2 and 5 and unequal
       lanes, and no score repeated within 12 documents, so a lost or
       reordered score is seen.
     - R2
   * - ``apply``
     - Three sets applied while documents flow with result backpressure. At
       least 10 results under each set.
     - R3, R13
   * - ``model_error``
     - A looping tree, a chain of seven nodes, feature indexes 96 and 100,
       and walks that jump and wrap into another tree. The results keep their
       pace (widest gap at most 52 cycles). Then ``CLEAR_ERROR``, clean
       reloads, and loads to lanes 9 and 15. Last, one tree in every lane of
       every stage in which a walk either ends on a leaf at the sixth word or
       reads an internal node there, each for at least 3 of 32 documents.
     - R4, R17
   * - ``core_reset``
     - Core resets in mid-load, between packets and in mid-document under
       backpressure, a reset with a half-written set, and a reset while an
       apply waits for the cascade. Sets with ``K1`` = 0 and with saturating
       ``C1`` and ``K``.
     - R3, R5, R6, R15
   * - ``apb_reset``
     - APB resets in traffic and during an apply, the first access after
       ``presetn`` rises, the register map and refusals, refused writes
       during an apply, transfers with no setup phase, and a write with no
       setup phase past the parameter registers, which must leave the set
       unchanged.
     - R3, R5, R16
   * - ``load_order``
     - Model loads between document batches, loads that wrap past the last
       address, an empty load and a load to lane 12.
     - R14
   * - ``prune``
     - BM25 and stage thresholds that drop about 20% and 15% at each step,
       random backpressure, the queue filled behind a stalled result port,
       and long periodic stalls.
     - R7
   * - ``apply_boundary``
     - Two sets that differ in ``IDF`` alone and pass every document, and
       trees of one or two levels, so dispatch reads keep the beat FIFO full.
       91 headers are taken behind a held result port, the last of them with
       no free slot, and set 1 is applied 3,400 cycles later. Then about 95
       applies at full input rate, each aimed at a header taken one or two
       edges before the ``APPLY`` write completes while the beat before it
       waits for the beat FIFO, which must happen at least 10 times. Every
       document taken before the write completes must carry the old set, and
       every document taken after ``APPLY`` reads 0 the new one.
     - D1
   * - ``power_up``
     - Every flip-flop starts random, and so does the phase of ``pclk``. Both
       resets are low for exactly three ``pclk`` edges and are released in the
       next ``pclk`` cycle, together or up to 40 cycles apart in either order,
       mostly within 0.4 ns of the edge. With one document offered and nothing
       on APB, ``doc_ready`` must stay low for 3,000 cycles and ``STATUS`` must
       read 0x3. Then a set is applied, and the model and 40 documents are
       checked.
     - D2
   * - ``apb_reset_apply``
     - Trials from a fresh reset with set 0 in use and a load to lane 15 open.
       Set 1 is applied, an APB reset of three ``pclk`` edges starts two edges
       after the write, and the open load ends 8 to 55 cycles after it. The
       trials cover four ``clk`` phases of the write and ``clk`` periods of
       888.9 ps, 933 ps and 2 ns. The first access after the reset applies the
       cleared set (every parameter 0), and in 24 trials a set written after
       the reset. ``APPLY`` must not read 0 before a load taken ahead of that
       write has ended, and the four documents sent once it reads 0 must carry
       the new set.
     - D3
   * - ``apb_reset_snapshot``
     - The trials of ``apb_reset_apply`` with ``SNAPSHOT`` as the first
       access after the reset. The counters must be those of the new
       snapshot, not those of the snapshot taken two documents earlier.
     - D3
   * - ``lanes_12``, ``lanes_6``
     - A build with 12 or 6 lanes. Every lane of every stage is loaded, and 60
       documents, each with a nonzero sum in every lane, are checked with no
       model error. Then the last lane is loaded again, and loads to the two
       lanes above it must be discarded and set the model-error bit.
     - D4

R8 to R12 are covered by flow runs, not by the testbench. The scan shift
simulation named in R5 is the one described under "Scan shift simulation".

Figures
~~~~~~~

Each line ``FIGURE name value`` is taken up by the sign-off command. The values
below are from the run of commit 1963603.

==========================  ===========  =======  ==============================
Figure                      Run          Value    Expected
==========================  ===========  =======  ==============================
``stage_interval_cycles``   workload     48.00    4 trees x 6 steps x 2 cycles
``bm25_interval_cycles``    bm25_rate    4.00     one document every 4 cycles
``beat_fifo_peak``          saturated    9        9-beat FIFO (R1)
``workload_start_ns``       workload     9015.8   first header accepted
``workload_end_ns``         workload     16902.1  last result taken
==========================  ===========  =======  ==============================

The runs also print the document after which each applied set is in use
(``apply``, documents 49 and 103, with 47, 54 and 49 results under sets 0 to
2), the widest gap between results with a corrupt model (``model_error``, 37
cycles) and the documents taken before ``doc_ready`` stays low with a stalled
result port (``prune``, 91, between 86 and 149 allowed).

Four-state reset simulation
---------------------------

``tests/xcheck/rse_xcheck_tb.sv`` starts with every register and memory word
unknown. It holds ``rst_n`` and ``presetn`` low for 4 ``pclk`` cycles (18.7 ns,
about 21 ``clk`` cycles), releases both, reads ``STATUS`` in the first ``pclk`` cycle
after ``presetn`` rises, applies a parameter set, then gives a core reset alone
and an APB reset alone of 3 cycles each, the minimum of the specification.
From the fourth edge of each clock onwards, on both edges, ``doc_ready``,
``res_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` must be 0 or 1,
and ``apb_prdata`` must be known at every completed transfer. The testbench
also checks that ``doc_ready`` rises after each apply and core reset, and that
``STATUS`` bit 0 reads 1 in the first access after each reset.
``tests/xcheck/icgx1_model.v`` is a behavioural model of the kit clock gate
``ICGx1_ASAP7_75t_R``, and the SRAMs use the models in ``tb/models``.

``scripts/xcheck.sh`` builds and runs it and prints ``XCHECK PASS`` or
``XCHECK FAIL``. It fails with a missing tool or file, a compile error, or a
simulation that runs past 60 s (``XCHECK_SECONDS``). Plusargs pass through to
the simulation:

=========================  ====================================================
Plusarg                    Effect
=========================  ====================================================
``+skip_reset=core``       ``rst_n`` is never asserted
``+skip_reset=apb``        ``presetn`` is never asserted
``+apb_reset_cycles=N``    length of the APB reset alone (default 3)
``+core_reset_cycles=N``   length of the core reset alone (default 3)
=========================  ====================================================

Icarus Verilog 13 cannot compile the RTL as written. The script therefore
simulates the Yosys elaboration of the RTL files of ``design.json`` (slang
front end, processes only, written back as Verilog), with the clock gate and
SRAMs kept as instances of their models. Processes become multiplexers there,
so an unknown select gives an unknown output instead of taking the else
branch. ``scripts/xcheck.sh --rtl`` compiles the RTL itself and fails until the
following places change. A scratch copy of the RTL with these changes,
compiled directly, gave the same results as the elaborated design.

===============================  ==========================================  =====================================
Place                            Icarus 13 message                           Change needed
===============================  ==========================================  =====================================
``rse_apb_regs.sv:183``          unpacked array parameters are not           ``PARAM_WIDTH`` as a function or a
                                 supported yet                               packed constant
``rse_cluster.sv:493``           concurrent_assertion_item not supported     none, ``-gsupported-assertions``
                                                                             skips the assertion
``rse_divider.sv:29`` to ``34``  Variable 'valid' cannot be driven by a      stage 0 of ``valid``, ``tag``,
                                 continuous assignment (likewise ``tag``,    ``remainder``, ``divisors``,
                                 ``remainder``, ``divisors``, ``low_bits``,  ``low_bits`` and ``partial`` driven
                                 ``partial``)                                from a process or held apart
``rse_cascade.sv:183`` to        A reference to a net or variable (p) is     the conditional port expressions
``192``, ``rse_forest.sv:148``   not allowed in a constant expression        that test the genvar (``(p == 3) ?``,
to ``150``                                                                   ``(i < NORTH_LANES) ?``) moved to
                                                                             signals of the generate block
===============================  ==========================================  =====================================

The last row is an Icarus fault. An output port indexed by a genvar fails when
an earlier port of the same instance is a conditional expression on that
genvar. Icarus 13 also gives ``$isunknown`` of a concatenation as 1, so the
testbench reduces the value with an exclusive OR instead.

The first run of ``scripts/xcheck.sh`` on commit 1963603 failed with one
error. When ``presetn`` was held for exactly 3 cycles, the shadow registers
cleared on the same ``pclk`` edge at which the first transfer after the reset
completed, so ``STATUS`` bit 0 read 0 and a parameter register read its value
from before the reset. With a 4-cycle reset the values were correct. The RTL
was then changed so that the shadow registers go on clearing for two cycles
after the reset and ``apb_pready`` waits for the same release.

Results after that change:

=================================================  ==========================================  ======
Command                                            Result                                      Time
=================================================  ==========================================  ======
``scripts/xcheck.sh``                              PASS, 3,621 edge checks, 0 unknown          5 s
``scripts/xcheck.sh +skip_reset=core``             FAIL, ``doc_ready`` and ``res_valid``       8 s
                                                   unknown from the first check
``scripts/xcheck.sh +skip_reset=apb``              FAIL, ``apb_prdata`` and ``apb_pslverr``    7 s
                                                   unknown
``scripts/xcheck.sh --rtl``                        FAIL at compile, ``rse_apb_regs.sv:183``    0.3 s
=================================================  ==========================================  ======

Scan shift simulation
---------------------

Every flip-flop of both levels is an SDFHx1, whose only output QN inverts, so
a chain inverts when it holds an odd number of flip-flops and inverters.
``scripts/scan_shift.py`` checks the chains of a gate-level netlist in two
ways. It traces each chain from ``scan_in[c]`` through SI and QN, across
buffers and inverters, to ``scan_out[c]``. At the top, a chain that enters a
partition instance is followed through that chain of the partition netlist,
which is given after the top netlist. It then shifts a random pattern through
all chains at once in Verilator and finds the delay and polarity at which
each ``scan_out[c]`` repeats ``scan_in[c]``. A chain passes when these equal
its traced length and polarity.

The simulation holds ``scan_en`` at 1 and every other input at 0, so both
resets are asserted, and runs ``clk`` and ``pclk`` together at the 10 ns shift
period. ``scan_out`` is recorded before each rising edge. The pattern is 128
bits longer than the longest traced chain, and a delay counts only if it
matches over at least 64 bits. The standard cells are modelled from the TT
Liberty files of the kit, read by Yosys, and their functions are the same at
every corner. The clock gate has no function there, so each ICG cell is given
a latch model like that of the testbench. The SRAMs use the models in
``tb/models``.

The run prints ``SCAN SHIFT PASS``, or a ``FAIL`` line for each error and then
``SCAN SHIFT FAIL``. It fails when:

- a chain forks, loops, stops or ends at another scan output,
- a flip-flop is on no chain, or a partition chain is on no chain of the top,
- a ``scan_out`` never repeats the pattern, or repeats it at another delay or
  polarity than the trace gives,
- a tool, netlist, Liberty file or cell model is missing, Verilator fails, a
  tool runs past ``--timeout`` (3600 s), or the simulation stops before its
  last cycle.

The targets are defined in ``flow/common/scan_shift.mk`` and write under
``SCAN_SHIFT_DIR`` (``build/scan_shift``). Verilator builds with two jobs.

======================  =================================================================
Target                  Netlists
======================  =================================================================
``scan-shift-forest``   ``FOREST_SCAN_NETLIST``, by default the partition's ``6_final.v``
``scan-shift-cluster``  ``CLUSTER_SCAN_NETLIST``, by default the top's ``6_final.v``, and
                        ``FOREST_SCAN_NETLIST``
``scan-shift-cases``    three broken copies of ``FOREST_SCAN_NETLIST``
======================  =================================================================

A ``CLUSTER_SCAN_NETLIST`` named ``$(SCAN_SHIFT_DIR)/rse_cluster_STAGE.v`` is
first written by OpenROAD from the top's ``STAGE.odb`` as it stands, so the top
can be checked before it is routed. The target never rebuilds the database.

Results
~~~~~~~

The partition was run on the routed netlist of forest-route-1. The top has no
routed netlist yet, so it was run on the netlist written from the placed
database of cluster-place-3 (``3_place.odb``), with the partition netlist of
forest-route-1 in each of the four instances.

===============  ======================  ================================  ======  =======
Level            Chains                  Contents                          Length  Inverts
===============  ======================  ================================  ======  =======
``rse_forest``   0 to 2                  partition flip-flops              833     yes
``rse_forest``   3                       partition flip-flops              831     yes
``rse_cluster``  4p to 4p+2, p = 0 to 3  chains 0 to 2 of ``u_forest``\ p  833     yes
``rse_cluster``  4p+3, p = 0 to 3        chain 3 of ``u_forest``\ p        831     yes
``rse_cluster``  16 to 21                ``clk`` flip-flops                1,413   yes
``rse_cluster``  22                      ``clk`` flip-flops                1,411   yes
``rse_cluster``  23                      ``pclk`` flip-flops               674     no
===============  ======================  ================================  ======  =======

Every flip-flop is on a chain (3,330 in the partition and 10,563 in the top),
and every shifted delay and polarity equalled the trace.

===========================  ===========================  ==========  ===============  ===========
Command                      Result                       Cycles      Build            Shift
===========================  ===========================  ==========  ===============  ===========
``make scan-shift-forest``   PASS                         961         75 s             under 0.1 s
``make scan-shift-cluster``  PASS                         1,541       288 s            0.2 s
``make scan-shift-cases``    each case fails as required  961, 3,458  about 60 s each  under 0.1 s
===========================  ===========================  ==========  ===============  ===========

The partition of forest-route-3, whose chains are put in clock order after
the tree, passed ``make scan-shift-forest`` with the same four chain lengths.
The top's chains, reordered the same way, passed ``make scan-shift-cluster``
on the routed netlist of cluster-route-2 (``6_final.v``): 24 chains, 10,859
flip-flops of the top and 3,330 of each partition, every one on a chain.

Each run was given the netlists above in ``FOREST_SCAN_NETLIST`` and
``CLUSTER_SCAN_NETLIST``. The ``break`` case shifts for 3,458 cycles, because a
level with a chain that cannot be traced is shifted for its flip-flop count.

Cases
~~~~~

``tests/cases/scan_mutate.tcl`` writes each broken copy of the partition
netlist. It changes the first flip-flop in the file whose SI comes straight
from the QN of another, here ``_575_`` behind ``\beat_data[65]$_DFF_P_`` on
chain 0, and ``make scan-shift-cases`` requires each run to fail with the
expected message.

=======  ===========================================  ==============================================
Case     Change                                       Failure
=======  ===========================================  ==============================================
break    SI of ``_575_`` tied low                     the trace stops at ``\beat_data[65]$_DFF_P_``,
                                                      and ``scan_out[0]`` never repeats the pattern
skip     ``_575_`` takes the SI net of                1 of 3,330 flip-flops on no chain, while
         ``\beat_data[65]$_DFF_P_``, whose own SI is  chain 0 traces and shifts 832 without
         tied low                                     inverting
falling  ``\beat_data[65]$_DFF_P_`` made an SDFLx1    traced 833, shifted 832
=======  ===========================================  ==============================================

Only the simulation sees the falling-edge flip-flop, because the trace counts
it as a stage.

The simulation has no delays, so it shows the connections and the clocking of
the chains, not their timing, which sign-off judges in the ``shift`` mode.
Capture is not simulated, because ``scan_en`` never falls. The top's clocks
are ideal nets in the placed netlist, and the top must be run again on its
routed netlist.

Sign-off runs
-------------

The cluster runs used
``signoff run signoff/rse_cluster.toml --only design,bench,coverage,mutants -j 4``
with an output folder of their own under ``build/``. The first is the run of
commit 1963603, and the second adds the ``apb_reset`` check of a write past the
parameter registers to the same commit. The third is commit 55a24c3 with the
working tree, which adds the limit trees of ``model_error``.

===================  ========================  ========================  ========================
Check                Commit 1963603            With the added check      55a24c3, working tree
===================  ========================  ========================  ========================
design               pass, 14 of 14            pass, 14 of 14            pass, 14 of 14
bench                pass, 10 runs             pass, 10 runs             pass, 10 runs
lines                694 of 694 (100%)         694 of 694 (100%)         704 of 704 (100%)
branches             275 of 276 (99.6%)        275 of 276 (99.6%)        274 of 275 (99.6%)
mutants, all         29 of 30 caught (96.7%)   29 of 30 caught (96.7%)   29 of 30 caught (96.7%)
mutants, control     18 of 20 caught (90%)     19 of 20 caught (95%)     19 of 20 caught (95%)
verdict              SIGNOFF PARTIAL           SIGNOFF PARTIAL           SIGNOFF PARTIAL
===================  ========================  ========================  ========================

PARTIAL is the verdict of every ``--only`` run, and all four checks passed in
each. At the frozen RTL (commit 4aca62d, with the BM25 K pipeline) the cluster
gave, with ``--only design,bench`` and ``--only coverage,mutants``, ten passing
bench runs, 100% of lines, 99.6% of branches (the same branch as above), 29 of
30 mutants and 19 of 20 control mutants caught, with the same survivors 18
and 103 answered below. The partition's figures at the frozen RTL are those of
its whole sign-off run, forest-route-3. The branch not reached is the empty ``else`` of
``else if (dispatch_blocked[p+1])`` in the hand-off check (``rse_cluster.sv:483``
in the last run), a cycle in which a waiting hand-off is neither granted nor
blocked. In each run one mutant of the full draw was proved equivalent and
replaced, and one control mutant was set aside by the sign-off rules and
redrawn. The last run also set aside mutant 16 of the full draw, bit 0 of
``first_group`` stuck at 0 in ``rse_slot_search.sv:25``.

The partition runs used
``signoff run signoff/rse_forest.toml --only design,bench,coverage,mutants -j 4``.
Its bench runs the cluster testbench and measures the four partition
instances.

===================  ========================  ========================
Check                With the added check      55a24c3, working tree
===================  ========================  ========================
design               pass, 14 of 14            pass, 14 of 14
bench                pass, 10 runs             pass, 10 runs
lines                104 of 104 (100%)         104 of 104 (100%)
branches             35 of 35 (100%)           35 of 35 (100%)
mutants, all         29 of 30 caught (96.7%)   30 of 30 caught (100%)
mutants, control     18 of 20 caught (90%)     19 of 20 caught (95%)
verdict              SIGNOFF PARTIAL           SIGNOFF PARTIAL
===================  ========================  ========================

In the first partition run, mutants 26 and 109 changed only the six-word limit,
and no corrupt tree of ``model_error`` reached that limit in lane 7 or lane 4.
A mutants-only run on commit aa3b579 with the working tree of that time left
the same three survivors. The limit trees in every lane now catch 26 and 109.
Control mutant 96 was set aside and redrawn in the last two runs.

Survivors
~~~~~~~~~

Mutant numbers are those of the draw of the named configuration. The mutated
copies of the RTL were built into a scratch folder and run with the testbench
as ``tb/run.sh`` does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - Cluster 97, ``rse_apb_regs.sv:112``, ``word_q <= PARAM_LAST`` stuck at 1 in
       ``param_write``
     - Caught by ``apb_reset`` after the added check. Only an access phase
       with no setup phase reaches it. Its response comes from the address of
       the cycle before, so a write to 0x050 after a parameter read is not
       refused, and the mutant then marks the set as changed (``STATUS`` bit
       0). The testbench run on a mutated copy of the RTL failed with
       ``STATUS 00000001: set marked changed by a write past the parameters``.
   * - Cluster 103, ``rse_model_write.sv:34``, ``u_forest2.u_model_write.u_south_gate``
       enable stuck at 1
     - Equivalent at the ports. The south write registers then load in every
       cycle instead of only while the lanes are not walking. A lane uses them
       only in the cycle after a model-write beat, and model writes reach a
       partition only when the document input and the cascade are empty, after
       every score has returned, so ``walking`` is 0 whenever the registers
       are used. The ten runs pass on a mutated copy.
   * - Cluster 104, ``rse_serial_divider.sv:43``, ``start`` stuck at 1 in the logic of
       ``divisor_q``
     - Set aside by the sign-off rules in every run and redrawn. The
       reasoning is that ``divisor_q`` then loads in every cycle. It is used only while a
       division runs, in the ``DIVIDE`` state, and its source ``AVGDL`` is
       clocked only in the ``DRAIN`` state or while ``scan_en`` is 1, so the
       divisor cannot change during a division in functional mode. The ten runs
       pass on a mutated copy.
   * - Cluster 12, ``rse_param_sync.sv:66``, ``!request_sync`` stuck at 1 in
       ``armed | !request_sync``
     - Not caught. ``armed`` then follows the core's copy of ``presetn`` alone.
       The APB side withdraws its request at the third ``pclk`` edge of a reset,
       before ``presetn`` can rise, and the core's ``presetn`` synchronizer has
       one stage more than its request synchronizer, so in simulation the
       withdrawal always reaches the core first. The term matters only when the
       request's crossing takes more than one ``clk`` period longer than that of
       ``presetn``, as a metastable first stage can make it. A trial of
       ``power_up`` with the request's change delayed by 0.85 ns (one ``clk``
       period is the constraints' bound) passed 100 seeds on a mutated copy and
       on the RTL alike, so no run reaches the case. That trial was not kept in
       the testbench.
   * - Cluster 18, ``rse_counters.sv:33``, bit 18 of a counter stuck at 0 in
       the increment
     - Seen only after 2^18 counts of one counter, which no run of a few
       hundred documents reaches.
   * - Partition 26, ``rse_lane.sv:115``, ``g_lane[7].u_lane.depth[0]`` stuck
       at 0
     - Caught by ``model_error``. The depth of lane 7 never advances, so a
       walk reads on past an internal sixth word to the leaf below it. A
       mutated copy with the fault in lane 7 of every partition failed at the
       first document of the last segment (score 0000371c, 0000313a
       expected), and the other nine runs passed.
   * - Partition 109, ``rse_lane.sv:133``, bit 0 of the constant in
       ``depth + 3'd1`` inverted in lane 4
     - Caught by ``model_error`` in the same way (score 0000237d, 0000313a
       expected), and only that run failed.
   * - Partition 104, ``rse_forest.sv:95``, ``rst_n`` stuck at 1 in the logic
       of ``feat_credit``
     - Equivalent at the ports of the cluster. Only ``feat_credit`` loses its
       reset. The lanes, ``walking`` and the beat count are still reset, so
       no lane walks on through a core reset. The register takes ``start`` at
       the first edge of a core reset and 0 from the next edge, because the
       beat count is then 0. The cascade registers the pulse in ``credit_q``,
       which the same ``core_rst_n`` holds in reset for at least three edges,
       so no credit comes from it. The sign-off proof works at the partition
       ports, where ``feat_credit`` is an output, so it cannot replace the
       mutant.

       A scratch copy of the testbench gave 16 core resets of 3 cycles while
       all four stages walked the depth-6 trees of ``workload``, with
       the first header taken in the cycle after ``doc_ready`` rose, 64
       cycles after ``rst_n`` fell. It passed on the RTL and on the mutant,
       which raised ``feat_credit`` during two of the resets. A lane that did
       walk on would be seen. Its walk ends before the next document reaches
       the partition, so that document starts and returns its credit on time,
       but the old leaf values are added to the lane sum that its score
       reads. On a scratch copy of the RTL in which lane 0 keeps its walk
       state through the reset, the same test failed, and each wrong score
       was that of the first document after a reset. The scenario was not
       added to ``core_reset``, because it cannot see this mutant.

Random start states
-------------------

The ten runs were built with Verilator ``--x-initial unique`` and run with
``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 4. All 40 runs
passed, each in under 0.5 s. In a Verilator build of the four-state testbench
with the same options, a register without reset read differently at time 0
under seeds 1 and 2, which shows that the plusargs take effect. The sign-off
bench also builds with ``--x-initial unique --x-assign unique``.

Clock and threshold-voltage checks
----------------------------------

The layout of each level is held to three targets that the sign-off command
does not measure: the lead of each partition SRAM clock over its lane's
registers, the clock arrival at the partition's port registers against the
top's, and the share of SLVT cells. Two project checks cover them, each run on
the partition and on the top. The clock report also gives insertion and skew
at all registers and at the port registers. Those figures carry no limit here,
because the sign-off check ``clocks`` judges the port registers against their
mean.

========================  ==========================================  ==========================================
Target                    Reads                                       Default input
========================  ==========================================  ==========================================
``clock-report-forest``   partition database, SDC and SPEF            the partition's ``8_vt`` results
``clock-report-cluster``  top and partition databases, SDC and SPEF   the top's and the partition's ``8_vt``
``vt-share-forest``       partition netlist or database               the partition's ``8_vt.v``
``vt-share-cluster``      top and partition, netlists or databases    the top's and the partition's ``8_vt.v``
``own-checks-cases``      the cases below                             partition and placed top results
========================  ==========================================  ==========================================

The targets are defined in ``flow/common/own_checks.mk``. Inputs are make
variables (``FOREST_CLOCK_ODB``, ``FOREST_CLOCK_SDC``, ``FOREST_CLOCK_SPEF``,
``FOREST_VT_INPUT`` and the same with ``CLUSTER``), an empty ``*_CLOCK_SPEF``
estimates the parasitics from placement, and reports are written under
``OWN_CHECKS_DIR`` (``build/checks``). Every openroad session uses one thread.

Clock report
~~~~~~~~~~~~

``flow/common/clock_report.tcl`` runs in the level's flow environment, once at
SS and once at FF, with one corner loaded in each session. It reads the
database with the SDC that the stage wrote beside it and reads the SPEF for the
session's corner. Arrivals are the late arrivals of the rising edge at the
clock pin, with the SDC's 5% derate, which is also how the flow places the
SRAM taps. They are therefore higher than the insertion in the stage reports
(279.0 ps mean at SS in the partition's final report). Registers are the DFF and SDF
cells. A port register is reached from a functional input port or reaches an
output port, and the scan ports are left out because they reach every
register.

The lead of an SRAM is the mean arrival at the registers of its lane
(``g_lane[N].u_lane``) less the arrival at the SRAM's ``clk``. At the top,
each ``u_forest`` instance is given the arrival at its ``clk`` pin plus the
partition's port-register mean, measured on the partition database in a
session of its own at the same corner. The sum is compared with the mean of
the top's port registers of the same clock. The Liberty abstract holds only
the earliest and latest register of the partition, not its port-register mean,
so it is not used for this figure.

==========================================  ========================  ===========  ===============================
Limit                                       Variable                  Value        Reason
==========================================  ========================  ===========  ===============================
SRAM lead over its lane, at SS              ``SRAM_LEAD_WINDOW``      25 to 75 ps  planned 50 ps, plus or minus
                                                                                   half
partition port registers against the        ``BLOCK_CLOCK_WINDOW``    +-30 ps      about the 25 ps setup
top's, at SS and FF                                                                uncertainty
SLVT share of each level and of the whole   ``VT_SLVT_LIMIT``         25%          the specification's limit
==========================================  ========================  ===========  ===============================

The reasons are given in full beside the variables. At FF the SRAM leads are
reported only, because the lead is set at SS. The report also fails when the
database, SDC or SPEF cannot be read, when a clock is ideal, when a register
sits on a clock port's net, when no register, no port register or no lane SRAM
is found, and when the partition's figures are missing. An ideal clock stops
the report before any arrival is read, because every arrival would be zero and
pass every window.

SLVT share
~~~~~~~~~~

``scripts/vt_share.py`` counts standard cells by the suffix of their name
(``_SL``, ``_L``, ``_R``) and fails a level whose SLVT share is above
``VT_SLVT_LIMIT``. Taps, fillers, decaps and macros are not counted. A level is given as ``NAME=FILE``, a database or a
gate-level netlist, and a hierarchical netlist is counted through its
modules. Where one level places another, the whole is counted as well, with
the placed level's cells once for every instance. A file that cannot be read or
that holds no standard cell fails.

Cases
~~~~~

``make own-checks-cases`` must reject each of these. The modified databases and
netlists are written to the build folder by ``tests/cases/own_sram_tap.tcl``
and ``tests/cases/own_slvt_swap.tcl``.

================================================  =========  ================================================
Case                                              Check      Expected failure
================================================  =========  ================================================
clock pin of ``g_lane[2].u_lane/u_leaf_ram``      clock      that SRAM's lead, which passes in the
moved from its tap to a register leaf net                    unmoved database
the placed top (``3_place.odb``)                  clock      ``clock clk is ideal``
a database that does not exist                    clock      ``cannot read``
every third RVT cell of the partition swapped     Vt         ``rse_forest`` and ``rse_cluster whole``
for its SLVT twin, with the placed top                       above 25%
the partition's netlist with the limit at 5%      Vt         ``rse_forest`` above 5%
an empty netlist and a missing one                Vt         ``no module`` and ``No such file``
================================================  =========  ================================================

Results
~~~~~~~

The checks were run on the routed partition of forest-route-1 (``6_final.odb``
with ``6_final.spef``) and on the placed top of cluster-place-3
(``3_place.odb``), whose clock is still ideal, by the five targets above with
their input variables set to these files. The top's clock report is to be run
again on its clock-tree database.

===================================  ====================  ====================
Partition, forest-route-1            SS                    FF
===================================  ====================  ====================
registers (3,330), min to max        284.4 to 324.9 ps     167.0 to 199.5 ps
registers, mean and skew             301.9 ps, 40.5 ps     182.4 ps, 32.6 ps
port registers (713), min to max     293.8 to 315.2 ps     177.9 to 199.5 ps
port registers, mean and skew        304.6 ps, 21.4 ps     188.3 ps, 21.7 ps
SRAM leads                           47.8 to 110.4 ps      12.2 to 65.0 ps
SRAMs outside 25 to 75 ps            8 of 16               not judged
clock report                         FAIL                  PASS
===================================  ====================  ====================

The whole cluster counts 166,213 cells (the top's 44,837 and four times
30,344), of which 9.0% are SLVT. The top alone has 18.5% and the partition
5.4%.

Every SRAM outside the window leads by too much. These are the node SRAMs
of lanes 0, 1, 4, 5, 6 and 7 (78.6 to 110.4 ps) and the leaf SRAMs of lanes 0
and 4 (83.0 and 76.3 ps). The run record of forest-route-1 gives 21 to 107 ps,
which the flow measured with parasitics estimated at the clock-tree stage. At
FF the leads do not scale with the insertion. Five SRAMs (both of lane 2, both
of lane 3 and the leaf SRAM of lane 7) lead by 12.2 to 25.1 ps, less than the
28 ps that an SDFHx1 launch needs to clear the derated SRAM hold (55 ps) and
the 8 ps hold uncertainty without buffers. Hold itself is judged by sign-off.

The clock report of the placed top fails at both corners with ``clk`` and
``pclk`` ideal, as it must before the clock tree is built. Every case was
rejected. The moved SRAM's lead went from 47.5 ps to -58.8 ps at SS, with
parasitics estimated from placement in both databases, and the swap raised the
partition to 31.0% SLVT and the whole cluster to 27.6%.

On the routed top of cluster-route-2 (``6_final``) the clock report passes
at SS and fails at FF, where ``u_forest2``'s port registers lie +31.3 ps from
the top's against the 30 ps window. Its pin is fed over about 110 um from its
tap on the register tree, whose wire delay does not shrink from SS to FF as
the register tree does. The top has 18.1% SLVT cells and the whole cluster
9.7% (partition of forest-route-3, 5.9%).

Before the top had a tree, the comparison was run only on a trial tree,
built by ``clock_tree_synthesis`` with default settings on ``3_place.odb`` and
not kept. There it read ``u_forest2`` and ``u_forest3`` 37 to 43 ps early
against the top's port registers and failed at both corners, which shows that
the comparison runs. Its figures say nothing about the top's own tree.

Open points of these checks:

- The SRAM lead is taken against every register of the lane, as the flow
  places the taps, not against the registers that launch into the SRAM.
- The top's figure uses the partition's database and assumes that the
  abstract was written from it. For forest-route-1 both come from the same
  final database.
- The whole cluster's share is a weighted mean of the levels, so it cannot fail
  while every level passes.
- Only the first clock at a pin is read, which is enough for the functional
  mode of both levels. Latches and clock gates are not counted as registers.

RTL freeze
----------

The RTL is frozen at commit 4aca62d, whose change to the BM25 K computation
was the last that the first layout runs of both levels called for (setup at
the top's clock-tree stage, runs/cluster-cts-1.rst). From then on an RTL
change needs a reason from a report, a review or a failing test, stated in its
commit, and CI runs coverage beside the testbench and the mutants.

Known weaknesses and checks not run
-----------------------------------

- Verilator is two-state, and unknown values are seen only in the four-state
  simulation, which covers resets and APB traffic but sends no documents.
- The four-state simulation runs on the Yosys elaboration, not on the RTL text.
- Gate-level simulation of the function has not been run. The only
  gate-level simulation is the scan shift, which has no delays and simulates
  no capture.
- The watchdog is 100 us of simulated time, about five times the longest run
  at 888.9 ps (``prune``, 21,407 cycles). A run at a clock period above about
  4.5 ns would reach it, so slower runs need ``+timeout_us``.
- An APB access phase with no setup phase returns ``apb_pslverr`` and
  ``apb_prdata`` for the address of the cycle before, as the interface now
  states. A write to an unused address is then not refused, although it
  changes nothing, and the testbench records ``pslverr`` without checking it.
- The hand-off assertion has not been seen to fire on a faulty design.
- Counter wrap at 2^32 and ``scan_en`` raised in functional operation are
  not simulated.
- Cluster survivor 103, cluster mutant 104 and partition survivor 104 rest on
  the reasoning above, not on a formal proof.
- The defect tests D1 to D4 of the design review failed on the RTL before
  their fixes (commit 5499227) and pass after them (6f37d87). ``power_up``
  catches its defect in only about 1.3% of seeds (3 of 200, seeds 39, 119
  and 151), because the defect needs the request register and three APB
  reset flops to power up at 1 and a release within about 0.5 ns after a
  ``pclk`` edge.
- The sign-off bench takes at most 12 runs of one binary, with no random
  power-up state. Its list holds the ten earlier runs, ``apply_boundary`` and
  ``apb_reset_apply``. ``power_up``, ``apb_reset_snapshot``, ``lanes_12`` and
  ``lanes_6`` run in ``tb/run.sh`` alone (``make test-bench``), so the sign-off
  command's coverage and mutants do not count them.
- ``apb_reset_snapshot`` fails on the earlier RTL only at a 2 ns core clock:
  at 888.9 and 933 ps the stale acknowledge completes the new request after
  the core has already taken the new snapshot. ``apb_reset_apply`` fails on
  the earlier RTL at 933 ps and 2 ns, not at 888.9 ps.
- The second part of ``apply_boundary`` alone does not catch the earlier RTL
  with the default seed (its case was reached 13 times, each with the header
  taken before the request reached the core). It requires at least 10 hits
  of its case, so a change of the input buffer could fail it on that count.
- ``apb_reset_apply`` applies its check that ``APPLY`` stays 1 while a load is
  open only when that load's header was taken before the write after the
  reset, and ``apb_reset_snapshot`` allows ``MODEL_LOADS`` to be one short.
