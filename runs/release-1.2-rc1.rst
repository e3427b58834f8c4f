release-1.2-rc1: make signoff of 9156091, stopped at the top's ECO stage
=========================================================================

``make signoff`` ran at commit 9156091 from 08:42 UTC on 2026-12-25 in the
release clone, the locked limits beside it, at the pinned thread counts.
The clone's build folder held the partition's build of forest-route-9 and
the top's placement of cluster-cts-10, both made from earlier commits of
the same content, so the stages reran by content: the partition's flavour
stage (its views came out byte-identical) and the top from its clock tree
on. The run is a candidate, not release 1.2.

Partition. Lane 2 passed every step: ``SIGNOFF PASS rse_forest: 29
passed`` with the release bars and the record within tolerance, setup
+10.8 ps, hold +8.2 ps, 104.55 mW, 27,391 cells, and the own checks
(four-state reset, floorplan check, scan shift, clock report, SLVT share).

Top up to detailed routing. The tree stage's report and the global-route
lines were those of cluster-cts-12, to the digit: offsets after the retrim
-16.6 to +12.5 ps, gate setup -1.6 ps and hold +9.8 ps, clock report PASS
at SS and FF. Stage times: tree 1,013 s, global route 984 s, retrim 244 s,
repair and review 147 s, detailed route 8,281 s (0 markers), final 418 s.

Routed and extracted, the final stage read::

    setup WC: worst slack -38.2 ps, tns -198.2 ps
    hold WC: worst slack 1.2 ps, tns 0.0 ps
    hold BC: worst slack -4.2 ps, tns -6.0 ps
    clock clk WC: 10296 registers, insertion 644.2 mean, 610.9 to 762.6 ps, skew 151.7 ps
    clock clk WC port registers: 600, 625.8 to 654.5 ps, skew 28.7 ps, 18.4 ps from the mean

The ECO stage delayed six capture leaves (the worst miss -38.2 ps to
+6.7 ps) and isolated one partition input, and repair then left one
endpoint::

    [INFO FLW-0956] setup: 6 capture leaves delayed, 0 launch leaves advanced
    final |  0 |  4 |  4 |  0 |  4 | +0.0% | -15.279 | -15.3 | -15.3 | 1 | u_result_output/u_data_gate/u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -15.28
    worst slack min 10.02

The miss is the clock-gating check of the result data's clock gate, from
``res_ready``. On the final database, with the reference register that the
tree stage chose, the path met by +1.5 ps::

    445.0 1118.5 ^ input external delay
     36.8 1155.3 ^ res_ready (in)
     22.4 1177.7 ^ input355/Y (BUFx12f_ASAP7_75t_SL)
     42.6 1220.2 ^ u_result_output/_138_/Y (OA21x2_ASAP7_75t_SL)
      9.9 1230.1 ^ u_result_output/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
    -75.3 1231.6   library setup time
     1.5   slack (MET)

The ECO stage counts the port delays from the register nearest the routed
tree's mean, as sign-off does, and that register is about 17 ps later, so
the same path misses by 15.3 ps. The gate's clock pin arrives at 443 ps at
SS, 230 ps ahead of the registers, so an enable path has that much less
time than a register path. The placement lost the rest: ``res_ready``
enters on the south edge (y 0 um), its input buffer and the OR-AND gate
stand 78 um north beside the result FIFO's pop logic in ``u_cascade``, and
the gate's enable wire runs 55 um back south to the clock gate (y 23.8 um).
The 11.9 fF that the OR-AND gate drives gives the enable a 75 ps edge and
the check a 75 ps setup time. A trial on the final database that put the
pop logic's load behind a buffer beside the OR-AND gate gained only 2.5 ps,
because most of the load is the enable's own wire. A second trial spread
the path's two cells along the line from the pin to the clock gate, each
with its other loads behind a BUFx4 beside it: the enable met by +40.7 ps
(setup time 63.4 ps), and the two moved branches, into the result FIFO's
pop logic and ``u_result_output/taken``, by +11.3 and +8.6 ps. The ECO
stage's late edits now make that move for every clock-gate enable that
misses setup (``eco_late.tcl``, commit after this record's first version),
which has been run only in that trial on the final database, not through
the ECO stage, its routing and sign-off.

The ECO stage then routed 362 nets in 5,118 s with 0 markers (153 cells
added, 20 resized, 5 moved), and read on its extracted result::

    worst slack max -19.12
    worst slack min 5.44

Lane 3 passed at 13:23 UTC (16,849 s), since a build that ends with a
known miss still passes its step. Lane 5 on the ECO database::

    PASS  scan-shift-cluster  237 s
    FAIL  flat-timing  302 s
    FAIL  cluster-budgets  0 s
    PASS  cluster-loads  19 s
    PASS  clock-report-cluster  116 s
    PASS  vt-share-cluster  1 s

Flat timing of both netlists put the top's setup at -19.1 ps at SS with 23
failing endpoints (TNS -206.2 ps), every instance met inside (+10.8 ps
setup, +9.7 ps hold at FF), and one path out of ``u_forest0`` missed hold at
FF by 0.1 ps. The budget check found the latest ``rst_n`` arrival at
``u_forest1`` 262.0 ps and at ``u_forest2`` 202.4 ps against 180 ps, and the
latest ``scan_in`` arrival at ``u_forest0`` and ``u_forest1`` 451.7 and
461.0 ps against 444.4 ps. The routed clock report passed: partition offsets
+2.4, -9.0, -3.4 and -25.6 ps at SS and +7.8, -5.2, +10.8 and +4.4 ps at FF
against 30 ps. The top's sign-off (lane 4) had not ended when this record was written.
Its groups so far: slack and clocks fail, the other 22 reported groups
(equivalence, LVS, routing, IR, power, crossings, bench, gate-level
simulation among them) pass::

    fail setup/func/SS: -0.019123 ns (at least 0), u_doc_input/buffer_read$_SDFF_PN0_/QN to u_model_loader/load_data[19]$_DFF_P_/D; 23 of 23497 endpoints miss, by 0.2115 ns in all
    fail port_skew/func/SS/clk: 0.07646 ns (at most 0.044445), u_doc_input/g_fifo[0].data[254]$_DFF_P_/CLK at 0.7213, mean 0.6449; 4 of 612 port registers over

So the worst sign-off path is a register path into ``u_model_loader``, not
the enable, and four port registers of ``u_doc_input`` lie up to 76.5 ps
after the mean against 44.4 ps. DRC, mutants and the hand-off step had not
reported.

Diagnosis, from the final and ECO databases read again in the timer with
their SPEF (the flow's timing at SS). The load path from
``u_doc_input/buffer_read`` read -16.1 ps on the final database. The ECO
stage delayed its capture leaf by one buffer (+24.3 ps of clock), but its
slew repair put a BUFx16f after the select's 84-load buffer, and the data
came 27.2 ps later once routed, so the path ended 3.0 ps worse. The stage
had met it on placement estimates. The late port registers are scan chain
ends in ``u_doc_input/g_fifo[0]``, which sign-off counts as port registers
because a scan port reaches them. They hang behind two repeaters at the far
end of their clock gate's branch, with no trim buffer above them that the
ECO stage could take out (its own line: ``wire12269: port registers up to
83.2 ps late at WC, 0.0 ps of trim buffers taken out``). The hold miss in
flat timing lies on a ``u_cascade/score_q`` leaf that the ECO stage had
delayed by three buffers, and the partition's fast view gives the score
output 250 ps of clock-to-output at FF, the late delay, where flat timing
reads about 222 ps. The ``rst_n`` miss at ``u_forest1`` comes from a reset
copy clocked 44.3 ps after that partition's reference register and from two
repeaters on its inverter's output that stand 32 um south of the straight
28 um run to the pin. The ``scan_in`` misses were not traced. The ECO
changes that followed are in release-1.2-rc2.
