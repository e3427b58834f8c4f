Rigadoon-RSE design review
==========================

The plan was reviewed before design work by reviewers who had no part in
writing it. They were given only the requirements and the plan, and they
worked concrete cases through it: ordinary operation, limits, errors and mode
changes, and the timing, routing and power budgets. R13 to R17 are further
cases of the same kind. Every finding below was fixed in the plan or the
specification, and each names the testbench run or flow run that covers it.

Severity is high when the fix changes the floorplan or the pins of the
hardened partition, medium when a reachable case gives wrong results, a hang
or a missed target, and low when the fault is narrow or its effect is small.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At one candidate every 4 cycles with no cascade pruning, 36 writes and
       12 reads per 48 cycles fill every cycle of the feature-queue port.
       Writes on alternate cycles only reach one candidate per 6 cycles, and a
       burst of 12 reads leaves 9 beats waiting, so a dispatch could read a
       slot before its last beat is written.
     - medium
     - Reads first and writes in every cycle that no read takes, a beat
       FIFO of 9 beats sized from the read bursts, and no dispatch of a slot
       before its three beats are written.
     - test=saturated (BM25 passing about 1 in 12, no pruning, FIFO high-water
       mark reported), test=bm25_rate
   * - R2
     - A level ready from the partition reaches the top about 7 cycles late. A
       survivor dispatched in between overwrites the loading buffer, a score
       is lost and the score order shifts.
     - low
     - ``feat_credit``, a one-cycle pulse when the loading buffer is freed,
       with one credit per stage held in the top (1 after reset).
     - test=back_to_back
   * - R3
     - Query parameters crossing one register at a time leave hundreds of
       core cycles in which documents are scored with a mix of old and new
       values. A core reset alone returned the core copies to their defaults
       while APB read back the programmed values.
     - medium
     - ``pclk`` shadow registers and one apply bit. The whole set crosses in
       one handshake and takes effect with BM25 and the cascade empty. An APB
       reset alone clears only the shadow set.
     - test=apply, test=core_reset, test=apb_reset
   * - R4
     - A node word whose right child points back up the tree walks forever.
       No score comes, the queue fills, ``doc_ready`` stays low and a model
       reload never starts. A feature index of 96 to 127 selects X in
       simulation.
     - medium
     - A tree ends at its leaf or its sixth word. A non-leaf sixth word or an
       index above 95 gives the value 0 and sets the sticky model-error bit.
     - test=model_error
   * - R5
     - An asynchronously asserted reset reaches synchronous-reset flip-flops
       at an arbitrary time and can violate setup on the result registers.
       Asynchronous-clear synchronizer flip-flops are not scan flip-flops. An
       APB access in the first cycle after ``presetn`` rises hangs if the slave
       waits for its setup phase.
     - medium
     - Synchronizers of plain scan flip-flops with a registered output, a
       three-cycle minimum reset, ready ports gated one cycle ahead of the
       registered reset, and an APB slave that starts on ``apb_psel`` and
       ``apb_penable`` alone.
     - test=core_reset, test=apb_reset, scan shift simulation through every
       chain
   * - R6
     - A core reset cuts a document after its second beat. The source offers
       the third beat as the first after reset, it is taken as a header, and
       every later document is misframed. A cut model load turns its payload
       into false documents.
     - medium
     - The document source is reset with the core and restarts at a packet
       boundary. A cut document gives no result and a cut model load is sent
       again.
     - test=core_reset (reset in mid-document and mid-load, driver reset
       alike)
   * - R7
     - Counters in the ``pclk`` domain cannot count 281 million candidates a
       second through a 200 MHz synchronizer.
     - low
     - Counters in the ``clk`` domain, read as a snapshot through the
       handshake.
     - test=workload, test=prune (counters checked against the documents
       sent, dropped and received)
   * - R8
     - Four leaf tables on a 7 um channel bring 360 to 552 nets to its mouth
       against about 255 usable vertical tracks, with M6 over the SRAMs given
       to the top.
     - high
     - 13 um leaf channels, one write-data bus per band, and the top's third
       of M6 spread as evenly spaced bands over the whole partition.
     - partition global route without overflow and its congestion map
       (runs/forest-route-1.rst, runs/forest-route-2.rst)
   * - R9
     - The derated SRAM hold of 55 ps exceeds an SDFHx1's clock-to-output at
       FF, which needs hold buffers on every SRAM input (about 4,600 cells a
       partition). The cycle A budget had no skew term.
     - medium
     - Each lane's SRAM clock pins on the lane's register tree about 50 ps
       early. Cycle A gains 50 ps and cycle B gives it up.
     - routed node-loop timing at SS and FF, with the hold buffer count of
       each run (runs/forest-route-1.rst: 4,718 hold buffers, leads 21 to
       107 ps; runs/forest-route-2.rst: 1,761, leads 45 to 62 ps)
   * - R10
     - 206 mW of SRAM on 0.086 mm2 (about 6 W/mm2 over the SRAM bands) with
       one feed point per bump at a 50 um pitch exceeds the top's IR share,
       and the partition's share was larger than a block needs.
     - medium
     - 0.5% to the partition and 2.5% to the top, feed points spread over
       each bump pad, and a bump pitch per rail derived from the band density
       (about 36 um or less).
     - IR at the floorplan stage of both levels (runs/cluster-place-1.rst),
       IR at sign-off of the partition (runs/forest-route-2.rst) and of the
       top (runs/cluster-route-2.rst, which misses the top's share)
   * - R11
     - ``LANES`` chosen on the synthesized count ignores the cells added
       after synthesis, reaches 10, and gives 83 SRAMs, about 150,000 cells
       and an outline that no longer holds.
     - medium
     - ``LANES`` chosen on the predicted placed count, and the outline and
       bands derived again from it.
     - first synthesis and first placement cell counts in runs/, with the
       choice of ``LANES`` derived from them
   * - R12
     - The two queue SRAMs side by side take about 40 um of the 44 um spine
       and leave no room for the cascade control and repeaters.
     - low
     - Queue SRAMs stacked north-south at mid height.
     - top placement picture, flat timing of the paths into and out of
       every instance, near and far row (runs/cluster-route-1.rst on the
       top's clock-tree database, runs/cluster-route-2.rst routed)
   * - R13
     - An apply waits for BM25 and the cascade to be empty, which never
       happens while documents keep arriving, so a new query never takes
       effect.
     - medium
     - On an apply request the document input stops at the next packet
       boundary, the core drains and takes the set, and input resumes.
       ``APPLY`` reads 1 until the set is in use.
     - test=apply
   * - R14
     - A model load waits only for the cascade and can overtake a document
       still in BM25, which is then scored with the new model.
     - medium
     - A load starts only when every earlier document has left the document
       input, BM25, the feature queue and the cascade. Loads and applies use
       the same condition.
     - test=load_order
   * - R15
     - After a core reset alone the shadow set is sent again even when
       software has written only part of a new set, which puts a half-written
       set in use.
     - medium
     - The shadow set is marked as changed by any write and by an APB reset.
       After a core reset it is sent again only when unchanged since the last
       apply. Otherwise ``doc_ready`` stays low until software applies a set.
     - test=core_reset
   * - R16
     - An APB reset during a transfer clears the request and the shadow set on
       the same edge while the core still sees the request, so the core can
       copy a cleared or partly cleared set.
     - medium
     - On an APB reset the request is withdrawn first and the shadow set is
       cleared at least two ``pclk`` cycles later, with ``apb_pready`` low
       until then. The core copies only while it sees the synchronized
       request.
     - test=apb_reset
   * - R17
     - The partition has no port to report a model error, so the sticky error
       bit cannot see a corrupt tree inside a stage.
     - high
     - ``model_error`` output of ``rse_forest``, valid with ``score_valid``.
       The top ORs the four into the sticky bit, which a snapshot with
       ``CLEAR_ERROR`` or a core reset clears.
     - test=model_error

Review of the first full pass
-----------------------------

The first routed top (cluster-route-2) and its sign-off were reviewed in the
same way, against the requirements, the plan and the run records. F1 to F8
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's tree gave 132.6 ps of skew at the ``clk`` registers, port
       registers up to 54 ps from their mean against the 44.4 ps window,
       108 ps of clock-pin slew at TT on 370 pins, and 3,590 hold buffers.
       The tree builder balances gated branches against the free registers
       only coarsely, with delay buffers at the root of the register tree.
     - medium
     - Delay chains that end in the tree's cell at each leaf, and port
       registers' leaves left out of useful skew. Clock gates split by place
       to 32 registers gave the best tree (103.4 ps, 3,320 hold buffers) but
       left the south partitions 91 ps late, because their own insertion no
       longer fits under the shorter tree; not taken until the partition's
       insertion is shorter. The skew budget is in the plan.
     - clock-tree stage and global route of cluster-route-4 and
       cluster-route-5; sign-off ``clocks`` of cluster-route-5: 2 of 603 port
       registers (73.9 ps) and 25 clock pins at TT (134.7 ps) still over;
       cluster-route-6 before its ECO stage: 436 port registers (65.5 ps)
       and 22 pins (129.0 ps) over, the leaf trim's placement estimate
       short of the routed gated branches; the ECO stage takes the extra
       trim buffers out and buffers far registers: sign-off ``clocks`` of
       cluster-eco-2 passes (38.1 ps against 44.4 ps, 53.6 ps at TT), and
       the own clock report passes at SS and FF in cluster-eco-3. The
       trim's correlation at the clock-tree stage itself is not fixed.
   * - F2
     - The partition is signed off with a BUFx4 at its ``clk`` port, while
       the routed top gave the south pins 198 and 99 ps of slew at SS, and
       flat hold missed inside ``u_forest2`` and ``u_forest3`` at FF.
     - medium
     - The transition and the arrival window at the partition pin are part
       of the partition budgets in the plan. The tap buffer (BUFx12f) stands
       beside each pin, and the own clock report fails a pin slower than the
       partition's own port plus 10% (64.1 ps at SS, 30.8 ps at FF).
     - own clock report of cluster-route-5: pin transitions 19.7 to 21.1 ps
       at SS (198 ps before), window missed by 2.9 ps in the south row; flat
       hold met inside every instance (runs/cluster-route-5.rst);
       cluster-eco-3: the north pins behind a BUFx4 from the ECO stage at
       46.6 and 48.4 ps (SS) and 25.0 and 26.2 ps (FF), every partition
       within 30 ps of the top's port registers at SS and FF, flat hold
       inside every instance +2.8 ps or more at FF
   * - F3
     - The top's flow read +1.4 ps after global-route repair and sign-off
       -35.1 ps after routing. The feature-bus paths from
       ``u_doc_input/buffer_read`` through the model loader lost 92 to 126 ps
       between the clock-tree estimate and sign-off.
     - medium
     - Global-route repair to a 35 ps margin, and a script that sets each
       endpoint's global-route slack against sign-off's. A register stage on
       the model loader's outputs is prepared for the next build.
     - correlation table and sign-off setup of cluster-route-5 (-12.2 ps,
       the feature-bus class losing up to 102 ps after global route);
       cluster-route-6 with the model loader's register stage and the K1
       offset register (F10): +7.6 ps at global route, +1.3 ps at sign-off
       of the routed database, +2.1 ps after the ECO stage (cluster-eco-3)
   * - F4
     - 407 pins over the slew limit in the middle stage buffers: the fill
       input of stages 1 and 2 is constant, so a shared module kept gates on
       a constant that repair does not buffer.
     - low
     - The stage buffer takes its stage as a parameter, so each instance
       folds its unused inputs.
     - sign-off ``electrical`` of cluster-route-5: 5 pins over (407 before)
   * - F5
     - The top's core M6 straps crossed the partitions' open M6 bands and
       bent into their pins at each row's bottom edge (34 x M6.AUX.3).
     - medium
     - M5 and M6 blockages over each partition and a 2 um halo while the
       grid is built, removed after it.
     - sign-off ``drc`` of cluster-route-5 (passes, no M6.AUX.3 marker) and the corner pictures
       in runs/cluster-route-5.rst
   * - F6
     - Top IR drop 4.75% and 5.14% against 2.5%, worst at the partitions.
     - medium
     - M7 to M9 at 5.4 um. The sign-off solver draws each partition's power
       at the middle of its supply pins, a line at its centre, so the drop it
       reports at the partitions is mostly lateral drop in their M6 pins. For
       the next build the M7 straps over the partitions are doubled.
     - runs/cluster-ir-1.rst at the floorplan; sign-off ``ir`` of
       cluster-route-6 (routed, before the ECO stage): VDD 1.62%, VSS 1.74%
   * - F7
     - The ECO stage rerouted 13,373 nets and restarted its router on
       DRT-1231 at untouched pins, and did not finish in 1 h 50 min.
     - medium
     - Only new cells and cells of another footprint move, and only their
       nets, with nets whose kept wire was cut over a pin, are routed again.
       The router still works over the whole die, so its time is not bounded
       by the change.
     - forest-eco-2: 27 cells added, 3 resized, none moved, 76 nets routed
       again, 0 markers in 1,691 s, then stopped on local nets without a
       guide; forest-eco-3 with local guides: the same counts, 0 markers in
       708 s, a routed database; the top (cluster-eco-2, second run): 639
       cells added, 40 removed, 54 resized, none moved, 1,335 nets routed
       again, 0 markers in 4,587 s. The top's router time is still that of
       a pass over the whole die: in cluster-eco-3 (1,339 nets) the
       router's first pass took 15 min 40 s on 12 threads, and the first
       pass of cluster-route-6's full detailed route 15 min 20 s.
   * - F8
     - ``feat_credit`` and ``model_error`` fell to the catch-all budget in the
       partition's sign-off configuration.
     - low
     - Every port group has its own entry in both modes, as the SDC and the
       plan give it.
     - whole sign-off of forest-route-3 with the new entries: SIGNOFF PASS
       (runs/forest-route-3.rst)
   * - F9
     - Flat timing of cluster-route-5: setup -54.0 ps into ``u_forest2`` and
       -47.0 ps into ``u_forest3`` at SS, from the one core reset register in
       the spine to the south row's ``rst_n``, whose budget assumes a register
       beside the pins.
     - medium
     - One copy of the core reset register per partition, fed by the
       synchronizer's second stage, so the release cycle is unchanged. A
       module of its own keeps the copies apart through synthesis.
     - bench, coverage and mutants on the RTL (pass); flat timing of
       cluster-route-6 before its ECO stage: setup into ``u_forest2`` and
       ``u_forest3`` +253.9 and +236.6 ps
   * - F10
     - The clock-tree stage of cluster-cts-2 read -43.0 ps at SS and global
       route -73.3 ps on ``u_param_sync/k1`` to ``u_bm25/numerator``. K1 is
       launched on the parameter set's gated clock, far from the BM25 unit,
       and went through the offset adder and the 8 x 13 multiplier in one
       cycle. The cause is read from the RTL and the path's end points; the
       path's stages were not read in that run.
     - medium
     - K1 + 256 is a register of ``rse_bm25`` on the free clock beside the
       multiplier. K1 is loaded only with the pipeline idle, and headers stay
       held for two further cycles, so the added cycle reaches no valid term.
     - bench, coverage and mutants on the RTL (pass); cluster-route-6:
       +10.0 ps after the clock tree, +7.6 ps at global route, +1.3 ps at
       sign-off (SS)

Review of release 1.0
---------------------

Release 1.0 was read as the chip team will read its hand-off, against the
requirements and the plan. G1 to G4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's own table showed the routed top outside the partition
       budgets: ``feat_*`` into ``u_forest0`` and ``u_forest1`` at 307.3 and
       376.3 ps against 300 ps, and the scan ports of every instance over
       theirs. The maxima had never been revised from a routed, extracted
       build.
     - medium
     - Budgets revised from flat timing of release 1.0 with extracted
       parasitics at both levels, measured from the partition's reference
       register: worst of four instances plus the 30 ps clock window. The
       feature, reset and result groups were inside their first budgets once
       measured from that reference (286.9 ps at most); the scan groups were
       not, and take half the period. Every input driver of a partition is
       raised to x4.
     - budgets-1.1 (runs/): the revision and its figures; forest-route-7:
       the partition signed off against them; cluster-route-7: the top
       measured against them
   * - G2
     - The budget report counted from the clock pin plus the abstract's
       ``max_clock_tree_path`` (278.1 ps), the clock report from the
       partition's port-register mean with its driving cell's delay (303.5
       ps) against the registers at the chip's ports, and the partition's
       SDC from the register nearest the mean of its registers (about 272 ps
       after the pin). The same budget meant three things.
     - medium
     - One reference: the SDC's register, whose latency from the pin the
       abstract step writes beside each view. The clock tree, the clock
       report and flat timing all count from it, and the clock report
       compares it with the registers at that instance's ports.
     - budgets-1.1: u_forest1's feature inputs at 286.9 ps from the
       reference against 376.3 ps as reported before
   * - G3
     - The ECO stage moved the north partitions' clock pins by offsets
       measured on an earlier result of the same stage, so the build
       reproduced only while nothing upstream changed.
     - medium
     - The clock-tree stage chooses each partition's tap and delay buffers
       for the least of the larger offset at SS and FF, from its own
       arrivals. The ECO stage has no clock-pin edit.
     - cluster-cts-3 (release 1.0's placement): offsets -18.4 to +7.7 ps;
       cluster-route-7: the rebuilt top at its clock-tree stage and routed
   * - G4
     - ``make handoff`` copied SDCs that source the sign-off command's
       helpers and compute their delays from clock arrivals when read, which
       the chip's timer cannot read as they stand.
     - low
     - The hand-off SDCs are written by the timer from each level's final
       database and read back alone in ``sta``.
     - ``make handoff-sdc`` on release 1.0's databases: the same worst setup
       slack as the project's constraints in all four files (difference
       0.0 ps); ``make handoff-sdc-cases``

Review of the revised clocking plan and budgets
-----------------------------------------------

The revised clocking plan and budgets were reviewed by a reviewer who had no
part in them and was given only the requirements and the plan. C1 to C9 are
the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 30 ps window holds the mean of the top's registers at an
       instance, not each of them. At ``u_forest1`` the worst feature input
       holds a stage register 32.6 ps after the reference, and a register at
       +74.4 ps would pass every limit and break 320 ps.
     - medium
     - The plan gives, for each group, the offset that the budgets leave each
       register once its own offset is taken out of the figures (feature
       stage +65.7/-50.9 ps, reset copies +28.4/-41.1 ps, capture
       +41.1/-49.8 ps). The registers at the partitions' ports stay out of
       useful skew, the clock report gives their span, and the budgets are
       held by ``make cluster-budgets`` on flat timing, which reads each
       register's own arrival.
     - budgets-1.1; cluster-route-7
   * - C2
     - The window is checked only at the clock-tree stage, with placement
       parasitics, and nothing moves a partition's clock after it.
     - medium
     - The own clock report checks it on the routed, extracted top at SS and
       FF, and a miss there fails the run. No later step in the same build
       moves the clock; a finer delay step is left open.
     - cluster-route-7 (own clock report on the routed top)
   * - C3
     - The scan ports have no register in the top, so their figures move
       with the top's insertion delay, and flat timing measured only
       ``func``.
     - medium
     - Flat timing measures every group in ``shift`` too. ``scan_en`` is held
       by case analysis in ``func`` and has 4.6 ns in ``shift``. The top's
       insertion delay is not bounded and stays an open item.
     - budgets-1.1 (both modes)
   * - C4
     - The budgets can all be met while the first cell inside the partition
       runs slower than its sign-off allowed: 127 ps of transition at
       ``u_forest1``'s pins made it 68 ps for about 33.
     - medium
     - Each input pin of the partition's view carries the BUFx4 edge plus 10%
       as its maximum transition, which the top repairs and signs off, and
       ``make cluster-budgets`` holds the transition at every input. The
       output load against 8 fF is not checked and stays open.
     - budgets-1.1: release 1.0 fails it at every instance (up to 286 ps on
       feature inputs, 512 ps on scan inputs); cluster-route-7
   * - C5
     - Two revisions, the first from placement parasitics; the new budgets
       come from a build that release 1.1 changes; no after case named.
     - medium
     - The plan names the revision from extracted flat timing as the one the
       requirements ask for and the earlier minima as part of the first
       budgets. Release 1.0 is the before case and the rebuilt top the after
       case.
     - budgets-1.1; cluster-route-7
   * - C6
     - The plan said the FF offset lies below the SS offset at every
       instance, while the trial showed it above in the south row.
     - low
     - Explanation corrected, with the step that a delay buffer gives.
     - plan, Clock at the partition pin
   * - C7
     - An SRAM lead of 25 ps with a 35 ps SDFHx1 launch at FF gives 60 ps
       against the SRAM's 55 ps hold and 8 ps uncertainty.
     - low
     - The lead window starts at 30 ps.
     - own clock report of the partition
   * - C8
     - The Risks row named the abstract's latency (278.1 ps), not the
       reference's (271.7 ps).
     - low
     - Row reworded.
     - plan, Risks
   * - C9
     - The output figure seemed to count the setup uncertainty twice.
     - not a fault
     - No change. The top's required time and the partition's check against
       its output delay each hold the uncertainty once, so it cancels; the
       plan says so.
     - plan, Derivation from the top floorplan

Findings of the first release 1.1 run
-------------------------------------

The first ``make signoff`` of release 1.1's flow from a clean checkout
(release-1.1-rc1 in the run records) and the reading of its results gave R1
to R4; the builds after it gave R5 and R6, and tracing rc1's clock tree and
nets from its clock-tree database to its final one gave R7 to R10, the
ECO stage's first trial on rc1's final database R11, and release 1.1's own
run R12. Row
numbers here are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition's own clock report failed: lane 6's node SRAM led its
       lane's registers by 80.6 ps against 75 ps. Counting the lead from the
       capture registers where they stand ahead of the lane's mean
       (forest-route-7) put that SRAM on a tree level 75.2 ps ahead at the
       tree stage, the rule adds delay buffers only toward its own target,
       and a delay buffer moves a tap by 27 to 30 ps.
     - medium
     - The tree stage caps each SRAM's lead over its lane's mean at 65 ps,
       10 ps inside the window. Where a tap leads by more, each combination
       of LVT and RVT tap and pin buffers with up to two more delay buffers
       is measured and the earliest arrival within the cap is kept.
     - forest-route-8: lane 6's node SRAM at 58.4 ps after the tree stage
       and 64.2 ps routed, every lead within 42.8 to 66.9 ps; own clock
       report passes at SS and FF
   * - R2
     - On the capped partition, sign-off missed setup by 4.6 ps on cycle A
       of lane 1 (``u_node_ram`` to ``feature[6]``). The ECO stage's leaf
       delay skipped that leaf because its miss (-20.2 ps in the flow's
       constraints) was larger than one delay buffer's 20 ps.
     - medium
     - A leaf whose registers capture a miss gets one delay buffer for each
       20 ps of the miss, as many as the paths they launch allow with 40 ps
       to spare, and setup repair takes the rest. Leaves of port registers
       are left alone: two buffers on lane 4's sum registers put one 51.1 ps
       off the port registers' mean against sign-off's 44.4 ps.
     - forest-route-8: SIGNOFF PASS, setup +8.0 ps, hold +9.8 ps; the
       versions before it in its record
   * - R3
     - On the top's clock-tree database the own clock report put
       ``u_forest0`` and ``u_forest1`` 57.8 and 62.4 ps before the top's
       registers at SS, where the tree stage's own lines gave +10.9 and
       +2.2 ps. Unrouted, the report estimated clock wires at the platform's
       51 ohm/um, while both tree stages estimate them on M5.
     - low
     - The clock report estimates unrouted clock wires on M5. Routed
       databases are read with their SPEF as before.
     - release-1.1-rc1's clock-tree database: every offset, pin arrival and
       register mean equal to the stage's lines at SS and FF, both corners
       pass
   * - R4
     - ``make signoff`` did not run ``make cluster-budgets``, which the
       release must pass, and nothing measured the load that the top puts
       on the partition's outputs against the 8 fF that its sign-off
       assumes.
     - low
     - ``cluster-budgets`` and a new ``cluster-loads`` (total capacitance of
       the top's net on every partition output, read from the top's SPEF)
       run in make signoff's last lane.
     - release-1.1-rc1: cluster-budgets ran and failed on one transition;
       cluster-loads on that run's routed top (R6)
   * - R5
     - Built on forest-route-8's partition, the top's clock-tree stage left
       ``u_forest3`` 37.6 ps before the top's registers at its ports at SS
       (-4.1 ps at FF). The tap's choice predicts every candidate net with
       the tap delay measured on one of them, and the SRAM taps load the
       tree after it.
     - medium
     - Once every tap is hung, each partition's offsets are measured again
       and its delay chain is made one buffer longer or shorter while that
       lowers the larger offset of the two corners.
     - cluster-cts-4: the same placement within 20.2 ps at SS and 10.1 ps
       at FF
   * - R6
     - The partition's sign-off times its outputs into 8 fF (a register
       input and up to 60 um of wire). In release-1.1-rc1's routed top
       (``6_final``), 35 of the 124 partition outputs carry more: up to
       17.98, 21.00 and 12.57 fF at ``u_forest0``, ``u_forest1`` and
       ``u_forest3`` (``u_forest2`` at most 4.48 fF), mostly ``score_data``
       into ``u_cascade/score_q``, whose wire alone reaches 20.2 fF.
     - medium
     - The top's ECO stage reads the routed nets: each partition output
       whose net spans more than 20 um (half perimeter of its pins) gets a
       BUFx4 just outside the partition beside the pin, which drives the
       net's loads (``eco_late.tcl``). On rc1's final database it buffered
       92 of the 124 outputs.
     - ``make cluster-loads`` (new), on release-1.1-rc1's final stage;
       cluster-eco-4 (the ECO stage on that database) and release 1.1's
       ``make signoff`` for the fix
   * - R7
     - Routed, ``u_forest1``'s reference register came 39.0 ps (SS) and
       38.5 ps (FF) ahead of the top's registers at its ports, where the
       clock-tree stage had put it at +2.2 and -2.9 ps (release-1.1-rc1).
       Traced stage by stage, the partition's pin and its delay chain kept
       their delays against the tree's root; the feature bus registers at
       its ports came 42 ps later, in the two long tree wires between the
       root and their clock gate (``clknet_2_1_0_clk`` and ``net11674``,
       163 and 169 um, mostly M5): extracted, such a wire has about 12% more
       resistance and 12% more capacitance than the M5 estimate, two thirds
       of it coupling. A tree whose partition tap is all cells and whose
       register branch is all wire moves apart once routed.
     - high
     - The ECO stage measures each partition again on the extracted tree
       and makes its delay chain a buffer longer or shorter while that
       lowers the larger offset of the two corners, before timing repair.
       On rc1's final database: ``u_forest1`` to +5.4/-12.8 ps (two
       buffers), ``u_forest0`` from -14.3/-19.5 to +2.9/-9.3 ps (one).
     - cluster-eco-4; release 1.1's ``make clock-report-cluster``
   * - R8
     - Sign-off failed the top's port skew at two ``u_doc_input`` FIFO
       registers (73.4 ps against 44.4 ps, rc1). Both sat on branches that
       the ECO stage had split off for clock slew, fed 91 and 117 um away,
       and the stage measured port registers before those new branches had
       any wire, so they read as inside: 75.0 and 76.3 ps after the clock's
       mean once estimated.
     - high
     - Port registers are measured in the stage's late edits, after the
       new nets are estimated; a split branch that holds a late port
       register takes its input from one tree buffer higher, never above
       its clock gate, until inside ``ECO_PORT_LATE`` (40 ps).
     - cluster-eco-4 (both registers inside 40 ps before repair); release
       1.1's sign-off for the port skew
   * - R9
     - Sign-off failed the transition at ``u_forest1/rst_n`` (68.6 ps
       against the view's 63.8 ps, rc1). The reset copy's register drove its
       inverter and, on the same net, its next scan register far away, so
       the inverter's input rose in 269.5 ps; the resizer judges the
       inverter's output only.
     - medium
     - A partition input above its limit less 10%, driven by an inverter or
       buffer whose input net has other loads, gets a buffer for those loads
       beside the driver in the ECO stage.
     - cluster-eco-4 (31.5 ps before repair); release 1.1's sign-off
   * - R10
     - rc1's top missed setup by 22.9 ps at three ``u_bm25`` registers fed
       from ``u_param_sync``, and its ECO stage's timing repair could not
       close it. Traced, ``u_param_sync``'s registers (behind a clock gate
       and two trim buffers, on the same long tree wires as R7) came 38 ps
       later than at the tree stage, and ``u_bm25``'s, on the register
       tree's delay chain, 22 ps earlier: 82 ps of skew where the tree stage
       had 23.
     - high
     - The ECO stage's late edits take up setup misses on the extracted
       tree: a capture leaf gets delay buffers where the paths that it
       launches leave room, and otherwise the leaf launching the worst path
       into it loses its last trim buffer where the paths that it captures
       keep 40 ps plus that buffer's delay; three rounds, never on leaves of
       the chip's port registers or of the registers at the partitions'
       ports. On rc1's final database three trim buffers came out of
       ``u_param_sync``'s leaves and worst setup went from -23.1 to +0.1 ps
       before repair.
     - cluster-eco-4; release 1.1's sign-off
   * - R11
     - The ECO stage tells new cells from kept ones by name. A delay buffer
       that its late edits made took the name of one that they had taken
       out (``clock_delay_258``), was locked where it was put, over a tap
       cell, and legalisation stopped (DPL-0033), on the first trial of
       cluster-eco-4.
     - medium
     - New delay buffers in the ECO stage are numbered above every
       ``clock_delay_`` name that the routed database had.
     - cluster-eco-4
   * - R12
     - In release 1.1, flat timing of both netlists with both SPEFs reads
       the top's hold at FF 0.9 ps short (13 endpoints, -6.2 ps in all) on
       ``doc_data`` input paths into ``u_doc_input``'s input registers,
       where the top's sign-off passes the same path at +0.39 ps. Both take
       the input delay from a mean clock arrival, which differs between the
       flat netlist and the top alone; the paths inside the partitions and
       across their ports all pass.
     - low
     - Open, not worked further.
     - release-1.1 (``make flat-timing``)

Review of release 1.1
---------------------

Release 1.1 was read as the chip team will read the flow, which gave H1 to
H5. The revised clock plan and the partition output isolation were then
given, with the requirements, to one reviewer who had no part in either,
before the top was rebuilt, which gave P1 to P8. Row numbers here are this
section's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.1's top, routed and extracted before its ECO stage, put
       ``u_forest0`` 35.1 ps (SS) and 31.7 ps (FF) ahead of the top's
       registers at its ports, outside the 30 ps window, and read setup
       -22.2 ps and hold -11.2 ps. Two unbuffered tree wires of 163 and
       169 um extracted about 12% slower than the tree stage's M5 estimate,
       and the ECO stage's late edits repaired the tree after routing.
     - medium
     - No tree wire over 50 um without a repeater of the tree's cell, tree
       nets above the leaves on M5 to M7, and the tree stage's estimate at
       the platform's own clock figure, each derived in the plan (Top clock
       tree wires), with the tree builder placing its own buffers at 50 um.
       The window is judged with the own clock report at the tree stage and
       at global route, where a miss stops the build before detailed
       routing. A rule of twice the spacing and the layers M6 and M7 alone
       were tried and stopped global route. Routed, the offsets were -19.8
       to +23.4 ps before the ECO stage, and the ECO stage no longer trims
       the partitions.
     - cluster-cts-5 to cluster-cts-9, cluster-route-9
   * - H2
     - The partition's sign-off times its outputs into 8 fF. rc1's final
       stage put up to 21.0 fF on them, and release 1.1 met the load only
       because its ECO stage buffered 90 outputs on the routed nets.
     - medium
     - The placement stage puts a BUFx4_ASAP7_75t_R beside every partition
       output whose net spans more than 20 um, 2 um outside the partition,
       and keeps the net between pin and buffer from repair (90 of 124
       outputs). The routed top's largest load was 5.58 fF before the ECO
       stage, and the ECO stage's own output buffering was taken out.
     - cluster-route-9 (``make cluster-loads`` on the final database)
   * - H3
     - Release 1.1's ECO stage added 787 cells after its late edits, and its
       router took 3,662 s. Global route repairs to a 35 ps setup margin
       taken from cluster-route-2's gap.
     - low
     - The gap was measured again on the repeated tree: +1.0 ps at global
       route against -35.18 ps at sign-off, so the 35 ps margin stays. The
       partition retrim and the output buffering were taken out of the ECO
       stage; the port-register, setup-skew and input edits stay, each with
       its figure. The ECO stage added 92 cells and rerouted 216 nets,
       against 787 and 1,595. Its router time and routed result are open.
     - cluster-route-9
   * - H4
     - Flat timing read the top's hold at FF 0.9 ps short at 13
       ``doc_data`` inputs that sign-off passed at +0.39 ps. Each reading
       counts the inputs from the register nearest its own mean: sign-off
       from ``u_cascade/score_q[81]``, flat timing from a partition
       register whose early arrival lay 1.3 ps earlier. The flow had kept
       the clock-tree stage's register, 10.3 ps after the routed FF mean,
       and spent its 10 ps hold margin against it.
     - medium
     - The ECO stage reads the constraints again on the routed parasitics
       and repairs the hold of the document, result and APB inputs 5 ps
       past their budgets (``eco.sdc``). The hand-off SDCs are written in a
       session of SS and FF, so that their register lies near the mean at
       both. Flat timing names its reference register and mean and fails on
       any negative figure (seen to fail on release 1.1's results). The
       integration notes state the reference for the fetch unit's hold.
     - flat timing of release 1.1 (fails, 1 figure); the ECO stage and
       flat timing of the rebuilt top
   * - H5
     - The README's picture was cluster-route-6's, runs/signoff.csv's top
       rows were release 1.0's, and the hand-off references' offset from
       the FF mean was not measured for release 1.1.
     - low
     - The top's rows were recorded by ``signoff run --record`` on release
       1.1's build (SIGNOFF PASS), the offsets were measured (-5.5 ps for
       the top's ``clk`` in func, +1.0 ps for the partition), and the README
       shows release 1.1's layout.
     - release-1.1
   * - P1
     - The 50 um length was matched to 20 ps of drift in rc1, but the
       registers at ``u_forest1``'s ports moved about 42 ps against the
       partition's pin. On that ratio 50 um stages leave about 13 ps, not
       5.2, and a partition at -20 ps at the tree stage would route outside
       the window.
     - medium
     - The plan gives both figures, and the window is judged at global
       route with the layer-aware estimate before detailed routing.
     - cluster-cts-6, cluster-cts-8
   * - P2
     - The mean of M5 to M7 fits no routed wire: a vertical trunk lies on
       M5 or M7, and the leaves run on M2 to M4 with vias. The estimate
       could be off by more than the window.
     - medium
     - Confirmed: global route put the registers 42 to 60 ps later than
       that estimate. The tree stage now uses the platform's clock figure,
       0 to 24 ps from global route. One layer a direction (M6, M7) was
       tried and did not route.
     - cluster-cts-6, cluster-cts-7, cluster-cts-8
   * - P3
     - A tap chosen before its wire is repeated comes out later than
       predicted, and the trim cannot take out a delay buffer that the
       chain does not have.
     - medium
     - The leaves have the same fault: the leaf trim and the tap retrim
       both read the placement estimate, which global route moved by 30 to
       50 ps on some nets (a ``u_bm25`` leaf 52 ps later, and
       ``u_forest3``'s tap 37 ps later). Tree wires are repeated every
       35 um, which shortens the leaf wires that the estimate misjudges,
       and after global route each partition tap is trimmed again on the
       router's estimate, where a late tap can also move its own branch up
       the tree. At global route the partitions then lay within 16.6 ps
       and the clock report passed. Once routed, the late port registers
       that no trim buffer could bring back got clock branches of their own
       in the ECO stage, and the routed top gives ``SIGNOFF PASS``.
     - cluster-cts-6, cluster-cts-8, cluster-cts-10, cluster-cts-11,
       cluster-cts-12, release-1.2-rc1, release-1.2-rc2, release-1.2
   * - P4
     - The ``rst_n`` budget carries 28.4 ps above its latest figure, not
       30, so a partition at -30 ps that the window accepts could miss it by
       1.6 ps.
     - low
     - No change to the window, which is a proxy: ``make cluster-budgets``
       checks every budget, ``rst_n`` included, on flat timing of the
       routed top.
     - ``make cluster-budgets`` of each release
   * - P5
     - Flat timing's mean takes in the partitions' registers (57% of
       23,669), so its reference moves by about 0.57 times the partitions'
       mean offset, up to 17 ps inside the window.
     - medium
     - The plan states the bound that the 5 ps input margin covers (a mean
       offset of about 8.8 ps), flat timing prints its reference and mean,
       and it fails on any negative figure.
     - flat timing of release 1.1
   * - P6
     - A stage of BUFx12f and 50 um takes about 29 ps at SS, not 15, so
       the register tree gets later and its OCV larger than stated.
     - low
     - Figure corrected in the plan (25 to 30 ps).
     - plan
   * - P7
     - An output buffer cannot stand 2 um outside the partition where its
       pins face a queue SRAM, and lands about 23 um away (4.6 fF).
     - low
     - None needed: 4.6 fF is inside 8 fF. The routed load is checked by
       ``make cluster-loads``.
     - ``make cluster-loads`` on the routed top
   * - P8
     - The APB inputs' hold seemed to count from a ``clk`` register.
     - low
     - No fault: each clock has its own reference (``at_mean_arrival
       pclk`` for APB). The plan now says so.
     - plan

Defects in release 1.1's RTL and constraints
--------------------------------------------

Cases worked through the specification's rules on release 1.1's RTL, and a
reading of the partition's constraints against the plan, gave D1 to D5. Each
failing case is a testbench test that fails on the RTL before its fix. Row
numbers here are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``res_ready`` low, the 91st document's header is taken at the
       port but gets no queue slot. An apply written 3,400 cycles later
       scores it with the new set. The drain counted the document input
       as idle with its input buffer full, and the apply held that header
       back from framing.
     - medium
     - The document input counts packets at the port and closes the port at
       the first packet boundary after the request. Every header taken
       before it is framed and drained under the old set, and the drain
       condition includes the input buffer.
     - test=apply_boundary
   * - D2
     - Both resets held for exactly three ``pclk`` cycles at power-up: the
       APB side's request register, cleared only by the registered reset,
       could still hold its power-up value when the core left its reset,
       and the core took a set that software never applied.
     - medium
     - The request is withdrawn from the reset synchronizer's second stage.
       The core samples ``presetn`` through a synchronizer of its own and
       takes a request only after it has seen the request low since the APB
       reset ended. The power-up sequence requires both resets to overlap.
     - test=power_up (random power-up states)
   * - D3
     - An apply withdrawn by an APB reset after the core copied its set ran
       on to a one-cycle acknowledge, which completed the first request
       after the reset, so ``APPLY`` read 0 before the new set was in use.
     - medium
     - A withdrawal seen in any state after the request was taken ends the
       operation without an acknowledge. A copied set is completed and
       kept.
     - test=apb_reset_apply, test=apb_reset_snapshot
   * - D4
     - With the partition's ``LANES`` default at 12, the model loader still
       discarded loads to lanes 8 to 11, because it held its own bound of 8.
     - medium
     - The default is in the package ``rse_forest_pkg``, which the partition
       and the model loader both read.
     - test=lanes_12, test=lanes_6 (tb/run.sh builds each from a copy of
       the RTL with only that default changed)
   * - D5
     - The partition's constraints derated the SRAMs' delays but not their
       setup and hold checks, so its sign-off held SRAM pins to 50 ps where
       the node-step budget and the SRAM clock lead assume 55 ps.
     - medium
     - The partition's common constraints carry the same 10% check derate
       as the top's.
     - the partition's sign-off of release 1.2
