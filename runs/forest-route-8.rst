forest-route-8: SRAM leads capped at 65 ps over the lane, and the ECO stage's leaf delays
=========================================================================================

``make forest-abstract THREADS=8`` in a build folder that held the partition
of release-1.1-rc1 (commit e66ee28, forest-route-7's flow), from the
clock-tree stage on, with the flow of the commit that adds this record. It
answers R1 and R2 of the design review: the release run's own clock report
failed on lane 6's node SRAM (80.6 ps ahead of its lane against 75 ps).

Clock tree. Two SRAMs led their lane by more than the new cap of 65 ps
(``FOREST_SRAM_LEAD_MAX``), and the stage chose for each the earliest tap
within it among LVT and RVT tap and pin buffers and up to two more delay
buffers::

    [INFO FLW-0877] g_lane\[2\].u_lane/u_leaf_ram/u_ram: lead over its lane's mean 58.5 ps with 0 more delay buffers, tap BUFx12f_ASAP7_75t_R, pin BUFx4f_ASAP7_75t_L
    [INFO FLW-0877] g_lane\[6\].u_lane/u_node_ram/u_ram: lead over its lane's mean 58.4 ps with 0 more delay buffers, tap BUFx12f_ASAP7_75t_L, pin BUFx4f_ASAP7_75t_R

A first try of the cap added a whole delay buffer (BUFx2), which took lane
6's node SRAM from 75.2 to 47.8 ps and its lead over its capture registers
from 57.7 to 30.7 ps; that run was stopped at global route. Global route:
setup +5.3 ps, hold +21.6 (SS) and +10.0 ps (FF) in the flow's constraints.
The final report (flow's constraints, whose lane sums carry 60 ps of setup
uncertainty) read setup -29.6 ps on lane 4's sums and hold +5.2 ps at FF.

ECO stage, three versions on the same routed database:

=========================================  ====================  ==========================================
ECO leaf delay                             Sign-off timing       Result
=========================================  ====================  ==========================================
one buffer, none for a miss over 20 ps     setup -4.6 ps         lane 1, ``u_node_ram`` to ``feature[6]``
one buffer for any miss                    setup -0.5 ps         same path
a buffer per 20 ps of the miss             setup and hold pass   port skew 51.1 ps against 44.4 ps: two
                                                                 buffers on lane 4's sum registers
as above, port-register leaves left alone  SIGNOFF PASS          this record's result
=========================================  ====================  ==========================================

The last version's lines::

    [WARNING FLW-0906] clknet_leaf_32_clk_regs clocks port registers and is not delayed
    [WARNING FLW-0906] clknet_leaf_33_clk_regs clocks port registers and is not delayed
    [INFO FLW-0906] clknet_2_3__leaf_g_lane\[1\].u_lane\/field_clk: 9 loads delayed by 2 BUFx12f_ASAP7_75t_L, capture -20.2 ps, launch 170.0 ps
    [INFO FLW-0906] 5 leaf nets delayed for setup
    [INFO FLW-0882] ECO router: 971 s in 1 run(s), 0 markers

Sign-off, ``signoff run signoff/rse_forest.toml -j 4 --record`` on that
result (the run that wrote the partition's rows of runs/signoff.csv)::

    SIGNOFF PASS rse_forest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=25076 cell_area_um2=3362 power_mw=104.57 setup_slack_ns=0.007987 hold_slack_ns=0.009809

Own clock report (``make clock-report-forest``): SS and FF pass; SRAM leads
42.8 to 64.2 ps (lane 6's node SRAM 64.2 ps); port registers 23.8 ps (SS) and
21.0 ps (FF) off their mean. Reference register 277.8 ps after the clock
pin at SS and 176.0 ps at FF.

=================================  ==============  ==============  ==============
Item                               forest-route-5  forest-route-7  forest-route-8
                                   (release 1.0)   (rc1)           + ECO
=================================  ==============  ==============  ==============
setup, func, SS                    +20.4 ps        +7.1 ps         +8.0 ps
hold, func, FF                     +3.8 ps         +6.6 ps         +9.8 ps
largest SRAM lead over its lane    not recorded    80.6 ps (fail)  64.2 ps
reference latency, SS / FF         271.7 / 171.6   278.4 / 175.4   277.8 / 176.0
power                              104.51 mW       104.58 mW       104.57 mW
=================================  ==============  ==============  ==============

The top has not been built on this partition to its final stage;
cluster-cts-4 took it to global route.
