forest-route-4: the partition rebuilt from an empty build folder
================================================================

The build folder was empty at the start of this build, so the partition was
built again with ``make signoff-build-forest`` (8 threads) from commit
9dc8ca2, whose partition flow, constraints and RTL equal those of
forest-route-3 (a96dce7). It was judged by ``signoff run
signoff/rse_forest.toml -j 6`` at commit 0b89b74, whose only change for the
partition is one more top file in its bench list.

::

    SIGNOFF PASS rse_forest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=17662 ... wire_length_um=2.0327e+05 power_mw=104.51
             period_ns=0.8889 setup_slack_ns=0.020396 hold_slack_ns=0.003781 timed_endpoints=18597

Every figure equals that of forest-route-3 (setup +20.4 ps, hold +3.8 ps,
wire length 203,274 um, 104.5 mW), so the partition flow repeats exactly at 8
threads.

=========  ===============
Stage      Wall time
=========  ===============
synthesis  107 s
floorplan  119 s
placement  314 s
clock tree 338 s
global     362 s
route      3,238 s
final      222 s
=========  ===============

The abstract (LEF and the WC, TC and BC Liberty views, each written in a run
of its own) was written from this database, and the top of cluster-cts-2 is
built on it. The own checks (clock report, SLVT share, scan shift) were not
run again on this database.
