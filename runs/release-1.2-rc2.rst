release-1.2-rc2: the top's ECO and flavour stages again on rc1's routed database
================================================================================

``make signoff-build-cluster`` ran at commit 3b9cbdf from 15:55 UTC on
2026-12-25 in the release clone, whose build folder held release-1.2-rc1.
The stages up to the final database kept their content stamps, so the top's
ECO stage, the new flavour stage (``8_vt``) and the abstract ran, at the
pinned thread counts. The partition was not rebuilt. Two earlier starts of
the same stage stopped and are described at the end.

The ECO stage's edits, on rc1's final database (setup -38.2 ps, hold
-4.2 ps)::

    [INFO FLW-0894] wire12269: port registers up to 83.2 ps late at WC, 0.0 ps of trim buffers taken out
    [INFO FLW-0894] 7 late leaf drivers of port registers: 1 trim buffers taken out, 10 tree cells to SLVT
    [INFO FLW-0958] net12260: 1 late port registers on eco_port_branch_2, fed from net12197
    [INFO FLW-0951] eco_port_branch_2: port registers 78.9 ps late, input from clknet_leaf_1_u_doc_input\/g_fifo\[0\].entry_clock (was net12197)
    [INFO FLW-0951] eco_port_branch_2: port registers 65.7 ps late, input from net12189 (was clknet_leaf_1_u_doc_input\/g_fifo\[0\].entry_clock)
    [INFO FLW-0958] 6 port branches
    [INFO FLW-0959] 1 clock buffers left without a load taken out
    [INFO FLW-0956] setup: 6 capture leaves delayed, 0 launch leaves advanced
    [INFO FLW-0957] u_result_output/u_data_gate/u_icg/ENA: setup -15.3 ps, 2 cells of its worst path moved toward the clock gate, now 56.4 ps

Six late port registers, ``u_forest2``'s reset copy among them, left their
leaves for branches of their own, lifted up to three levels. Repair then met setup in the stage's estimate (+11.8 ps) and
hold (+10.0 ps, with the partition's arcs 5% faster), inserting 139 hold
buffers. The stage routed 421 nets in 4,911 s with 0 markers (183 cells
added, 4 removed, 19 resized, 5 moved) and read on its extraction::

    worst slack max -19.45
    worst slack min 5.14

As in rc1, the load paths from ``u_doc_input/buffer_read`` into
``u_model_loader`` met on placement estimates and missed once routed. The
flavour stage took them back in 43 swaps, mostly the select's AND and AOI
gates and its BUFx2 drivers, none undone for hold (94 s)::

    [INFO FLW-0973] u_model_loader/_1643_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L, worst setup 10.5 ps
    [INFO FLW-0974] ECO flavour swaps: 43 (0 undone for hold)
    worst slack max 10.46
    worst slack min 5.14

Sign-off of ``8_vt`` with ``--record`` (not the release bars, 2,033 s at 8
threads) passed and wrote the top's rows of ``runs/signoff.csv``; the
project's checks ran on the same database::

    SIGNOFF PASS rse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... wire_length_um=4.6733e+05 power_mw=455.98 period_ns=0.8889 setup_slack_ns=0.01046 hold_slack_ns=0.005145 ...

The mutants left survivors 12, 18 and 104 of this draw (104 is the
``u_south_gate`` enable of ``rse_model_write``, answered in the verification
plan), and DRC ran on 215 of the die's 1,073 windows.


==========================  ===================================  ===================================
Check                       release-1.2-rc1 (``7_eco``)          release-1.2-rc2 (``8_vt``)
==========================  ===================================  ===================================
sign-off slack              FAIL, setup -19.1 ps, 23 endpoints   PASS, 36 of 36
sign-off clocks             FAIL, port skew 76.5 ps (44.4)       PASS, 16 of 16
flat timing                 FAIL, setup -19.1 ps, hold -0.1 ps   PASS, setup +10.5 ps, hold +3.9 ps
partition budgets           FAIL, 4 figures                      FAIL, 4 figures
partition loads             PASS                                 PASS, at most 5.55 fF against 8
own clock report            PASS                                 PASS, offsets -25.6 to +10.9 ps
scan shift                  PASS                                 PASS
SLVT share                  PASS                                 PASS, 17.9% at the top
==========================  ===================================  ===================================

The own clock report puts the 600 functional port registers within 16.2 ps
of their mean at SS (13.5 ps at FF). The partition budgets that still miss,
worst of SS and FF::

    FAIL: func u_forest1 reset latest 262.6 ps above 180.0 ps
    FAIL: func u_forest0 scan_in latest 450.2 ps above 444.4 ps
    FAIL: func u_forest1 scan_in latest 459.5 ps above 444.4 ps
    FAIL: func u_forest0 scan_out latest 444.9 ps above 444.4 ps

``u_forest2``'s reset (202.4 ps in rc1) now meets at 140.3 ps, because its
reset copy was one of the late port registers that moved to a branch. The
``u_forest1`` reset keeps rc1's cause: its copy is clocked 44 ps after the
partition's reference register, and the two repeaters on its inverter's
output stand 32 um south of the 28 um straight run to the pin. The
``scan_in`` paths come from chip ports through about 170 ps of buffers and
wire to ``u_forest0`` and ``u_forest1``. The ``scan_out`` miss at
``u_forest0`` is new and 0.4 ps: that output's hold repair, with the
partition's arcs 5% faster, put delay after it (442.7 ps in rc1).

The first start (69d60c0) stopped at the stage's legality check: the two
cells of the enable path, moved where the edit put them, lay off the site
grid (DPL-0033), because the stage legalises only new and reshaped cells.
They are now made again under new names. The second (416fa85) stopped at
the start of detailed routing with DRT-0222 on ``wire12233/Y``: the reset
copy that a branch took was the only load of its leaf, and the net kept its
driver alone. Such buffers are now taken out.
