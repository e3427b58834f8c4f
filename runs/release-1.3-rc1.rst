release-1.3-rc1: the top's ECO stage brings the partition ports inside their budgets
====================================================================================

``make cluster-vt`` ran at commit bee4523 from 20:04 UTC on 2026-12-25 in the
release clone, whose build folder held release 1.2. The stages up to the
top's final database kept their content stamps, so only the ECO stage (12
threads) and the flavour stage ran; the partition was not rebuilt. The
flavour stage ran again at commit b0e287c with its hold floor at 4 ps
(below).

The ECO stage made release 1.2's edits again on the same final database,
and then the new edit for the partition ports (FLW-0960). Its figures are
measured in the stage's own session, at SS, before the edit and after it::

    [INFO FLW-0960] u_forest0/scan_in[2]: 459.0 ps against 444.5 ps, 3 cells on a 234 um run (1 added, 0 taken out), now 376.0 ps
    [INFO FLW-0960] u_forest0/scan_out[2]: 439.0 ps against 444.5 ps, 4 cells on a 281 um run (2 added, 0 taken out), now 368.2 ps
    [INFO FLW-0960] u_forest1/rst_n: 257.8 ps against 180.0 ps, 1 cells on a 29 um run (0 added, 2 taken out), now 138.0 ps
    [INFO FLW-0960] u_forest1/scan_in[3]: 465.5 ps against 444.5 ps, 4 cells on a 266 um run (2 added, 0 taken out), now 403.6 ps
    [INFO FLW-0960] u_forest1/scan_in[0]: 444.5 ps against 444.5 ps, 4 cells on a 262 um run (2 added, 0 taken out), now 402.5 ps
    [INFO FLW-0960] u_forest2/rst_n: 175.0 ps against 180.0 ps, 1 cells on a 5 um run (0 added, 0 taken out), now 142.3 ps
    [INFO FLW-0960] u_forest3/feat_credit: 150.6 ps against 160.0 ps, 1 cells on a 65 um run (0 added, 0 taken out), now 115.0 ps
    [INFO FLW-0960] 7 partition ports brought toward their budgets, 7 buffers added

Before the edit these figures lay within 6 ps of release 1.2's flat timing
(262.6, 450.2, 459.5 and 444.9 ps at the four that missed). ``u_forest1``'s
reset now leaves its copy through the inverter alone, placed on the run,
with the copy's scan load behind a buffer. Repair met setup (+11.8 ps) and
hold (+10.0 ps) in the stage's estimate with 139 hold buffers. The stage
routed 449 nets in 5,428 s with 0 markers (204 cells added, 17 removed, 19
resized, 5 moved) and read on its extraction::

    worst slack max -19.76
    worst slack min 4.64

The setup miss is that of release-1.2-rc2, ``u_model_loader``'s load paths.
The flavour stage at bee4523 made no swap: its hold floor of 5 ps lay above
the database's own worst hold of 4.64 ps, so each swap was undone
(``ECO flavour swaps: 0 (5 undone for hold)``). At b0e287c, with the floor
at 4 ps, it took the paths back in 42 swaps, none undone::

    [INFO FLW-0974] ECO flavour swaps: 42 (0 undone for hold)
    worst slack max 10.25
    worst slack min 4.64

Sign-off of ``8_vt`` with ``--record`` (not the release bars, 8 threads)
passed and wrote the top's rows of ``runs/signoff.csv``::

    SIGNOFF PASS rse_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... wire_length_um=4.6713e+05 power_mw=455.98 period_ns=0.8889 setup_slack_ns=0.010255 hold_slack_ns=0.004645 ...

The mutants left survivors 12, 18 and 104 of this draw, as in release 1.2,
and DRC ran on 215 of the die's 1,073 windows. The project's checks ran on
the same database (``make flat-timing cluster-budgets cluster-loads
clock-report-cluster vt-share-cluster``, 4 threads):

==========================  ===================================  =========================================
Check                       release-1.2 (``8_vt``)               release-1.3-rc1 (``8_vt``)
==========================  ===================================  =========================================
sign-off                    PASS, setup +10.5 ps, hold +5.1 ps   PASS, setup +10.3 ps, hold +4.6 ps
flat timing                 PASS, setup +10.5 ps, hold +3.9 ps   PASS, setup +10.3 ps, hold +4.3 ps
partition budgets           FAIL, 4 figures                      PASS, least margin +24.8 ps
partition loads             PASS, at most 5.55 fF of 8           PASS, at most 5.56 fF of 8
own clock report            PASS, offsets -25.6 to +10.9 ps      PASS, offsets -25.9 to +11.6 ps
SLVT share                  PASS, 17.9% at the top               PASS, 17.9% at the top, 10.0% whole
==========================  ===================================  =========================================

The budget figures, worst of SS and FF, in ps (margin to the budget)::

    group              budget         u_forest0         u_forest1         u_forest2         u_forest3
    reset           max 180.0     87.2 ( +92.8)    139.1 ( +40.9)    127.8 ( +52.2)    129.2 ( +50.8)
                      min 0.0     38.6 ( +38.6)     62.7 ( +62.7)     53.1 ( +53.1)     44.9 ( +44.9)
    scan_in         max 444.4    399.7 ( +44.8)    419.7 ( +24.8)    305.5 (+138.9)    337.5 (+106.9)
    results         max 160.0     78.1 ( +81.9)    100.7 ( +59.3)     37.5 (+122.5)    126.8 ( +33.2)
    scan_out        max 444.4    408.3 ( +36.1)    412.2 ( +32.2)    206.9 (+237.5)    258.2 (+186.2)
    partition budgets: PASS

The top's port registers lie within 15.8 ps of their mean at SS (14.0 ps at
FF). The scan shift check and the hand-off were not run here; ``make
signoff`` runs them.
