cluster-cts-10: the top of release 1.2's first clean build, stopped at the global-route gate
============================================================================================

``make signoff`` from a fresh clone at ba3fb15 (the partition's stages taken
from forest-route-9, built in the same clone from 6c8a242 with identical
inputs), 8 threads up to global route. Stage times: synthesis 123 s,
floorplan 65 s, placement 354 s, clock tree 895 s, global route 1,483 s. The
global-route gate stopped the build before detailed routing::

    global route overflow: 0
    setup WC: -49.2 ps (floor -25.0)
    hold WC: 18.3 ps (floor -5.0)
    setup BC: 142.2 ps (floor -25.0)
    hold BC: -22.6 ps (floor -5.0)
    FAIL: setup WC -49.2 ps below -25.0
    FAIL: hold BC -22.6 ps below -5.0

Few endpoints miss (setup TNS -152.6 ps, hold TNS -22.6 ps), but the
register tree spreads over 140.6 ps at SS (536.5 to 677.0 ps). cluster-cts-9
(the same tree flow at 8ed378c with the buffer distance on the command line,
release 1.1's partition views and 6 threads) had setup +1.0 and hold +7.3 ps
at the same stage.

=====================================  ===============  ===============
Figure at global route                 cluster-cts-9    cluster-cts-10
=====================================  ===============  ===============
setup at SS (ps)                       +1.0             -49.2
hold at FF (ps)                        +7.3             -22.6
hold buffers                           4,715            5,582
register insertion at SS, mean (ps)    580.1            579.2
register skew at SS (ps)               not recorded     140.6
port registers from the mean, SS (ps)  26.0             36.8
=====================================  ===============  ===============

The worst paths:

- ``u_bm25/term[0][0]`` to ``u_bm25/accumulator[23]`` (-40.5 ps): 23 SLVT
  stages, launched at 692.1 ps and captured at 576.8 ps. The launch leaf
  carries two trim buffers (``clock_delay_92``, ``clock_delay_578``) from the
  tree stage's leaf trim toward 626.2 ps, behind
  ``clkbuf_leaf_92_clk_regs``, whose input wire on
  ``clknet_4_14__leaf_clk_regs`` (six loads up to 45 um from the driver,
  42 fF) takes 91.5 ps in the router's estimate. Each driver-to-load
  distance is under the 50 um repeat limit, so the net was not repeated.
- ``res_ready`` to ``u_result_output/u_data_gate``'s enable (-49.2 ps): the
  input delay counts from ``u_bm25/slice[120]``, the register that the tree
  stage chose as nearest the mean, which global route puts at 677.0 ps, 98 ps
  after the mean. The clock gate is clocked at 402.9 ps.
- Hold at FF (-22.6 ps, one endpoint): ``u_doc_input/g_fifo[4].data[171]``
  into ``u_feature_queue/u_queue_high``'s ``wd_in[43]``, launched at 322.0
  ps behind the FIFO entry's clock gate and captured at 374.9 ps with the
  derated 55 ps hold.

The same launch read on the tree stage's database with the placement
estimate: ``clkbuf_4_14__f_clk_regs`` drove 24.1 fF and its wire to
``clkbuf_leaf_92_clk_regs`` took 48.8 ps, so ``u_bm25/term[0][0]`` was
clocked at 639.9 ps. Global route gave that net 42.0 fF and 91.5 ps, and the
register 692.1 ps. The tree stage's leaf trim and useful skew therefore work
from an estimate that global route contradicts by about 50 ps on some of the
register tree's nets. The latest registers at the tree stage were all in
``u_bm25`` (``product``, ``product_low``, the divider tags, 726.6 ps), and 753
registers lay over 650 ps.

Not run: detailed route, final, ECO, sign-off and the own checks of the top.
cluster-cts-11 repeats the clock wires every 35 um.
