cluster-cts-1: the top's clock tree
===================================

The top's clock-tree stage was built up over several runs from commit 265a746
and its predecessors in the working tree (``make cluster-grt``, 6 threads,
partition views of forest-route-1). This record keeps what each run showed and
the fix that followed. Figures are at SS with placement parasitics, late
arrivals with the 5% derate.

Legalization in a 44 um spine
-----------------------------

The first run stopped in the clock-tree stage's detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 166 instances:
    [ERROR DPL-0036] Detailed placement failed.

The spine held 7,169 um2 of cells at about 63% of its free area before the
tree, and the tree builder's stock choice of BUFx24 added about 400 large
buffers there. The spine is now 52 um wide (die 279.2 x 343.4 um, about 55%
before the tree) and the tree uses BUFx12f.

Scan enable
-----------

Setup repair after the tree then worked on ``scan_en`` to the SE pins of the
pclk registers (-270 ps, 1,030 endpoints): the flow leaves ``scan_en`` free
for hold repair, and its tree of 10,000 SE pins was timed at the core period.
Sign-off holds it at 0 in ``func`` and times it at 10 ns in ``shift``, so the
flow SDC now leaves its setup to the shift mode (a written exception of the
flow SDC only).

One macro tree
--------------

The tree builder put the four partitions, the three SRAMs and the 163 clock
gates of ``clk`` on one macro tree and balanced it against the registers with
158 delay buffers:

======================================  ================  ================
Figure                                  stock tree        own structure
======================================  ================  ================
levels above a free register            28                about 13
insertion at the clk registers (mean)   585.1 ps          485.5 ps
skew at the clk registers               101.2 ps          52.2 ps
port registers from their mean          46.5 ps           19.8 ps
partition clock pins                    294 to 347 ps     222 to 226 ps
worst hold before repair (SS / FF)      -96.6 / -66.6 ps  -75.5 / -55.7 ps
======================================  ================  ================

In the own structure the partitions' and SRAMs' clock pins leave the net
before the tree builder runs. After it, every leaf net that arrives earlier
than the latest tenth of the registers gets delay buffers (540 on 423 leaf
nets at 35.7 ps a stage). The partitions then get a branch of their own from
the clock port, one buffer for each row between its two clock pins, and the
register tree's root takes one delay buffer so that a partition's pin arrival
plus the 276.4 ps of its abstract (290.2 ps with the late derate) meets the
top's registers::

    [INFO FLW-0876] top registers 500.1 ps, partition pins 222.5 ps, partition insertion 290.2 ps
    [INFO FLW-0877] top registers 521.3 ps, partition pins 223.7 ps after balancing

Each SRAM is hung on a free tree net within 40 um of its clock pin with delay
buffers up to 50 ps ahead of the registers around it. It came out at 25.8 to
70.5 ps, and the register set that the lead was measured against held a
single register because names were compared with their escapes, which is
fixed for the next run.

Scan chains in clock order
--------------------------

Hold repair after this tree inserted 9,381 buffers, most of them on SI pins
(for example ``u_doc_input/g_fifo[5].data[90]$_DFF_P_/SI``), because the
chains were stitched by location across leaves of different arrival. Like the
partition's, the top's chains 16 to 23 are now walked leaf by leaf from the
latest arrival to the earliest after the tree (7,109 SI pins reconnected).
Hold repair then needed 2,431 buffers and met hold (+16.0 ps at SS, +9.3 ps at
FF).

Result and next step
--------------------

================================  ==========
Figure                            value
================================  ==========
cells after the tree              50,744
hold buffers                      2,431
setup at SS                       -78.5 ps, TNS -1,687 ps
hold at SS / FF                   +16.0 / +9.3 ps
================================  ==========

Setup stopped at -78.5 ps on ``u_bm25/length_q`` to ``product[0]`` (C1 times
four length bits in one cycle) and -51.3 ps on ``product_low`` to ``k_q``.
Placement had left these paths at -13.6 ps with ideal clocks. With the tree,
the launch clock arrives at 524.1 ps and the capture clock at 434.3 ps after
the early derate, and reconvergence gives back only 13.1 ps, so the paths
lose about 50 ps to OCV on a tree of this length. The RTL now computes the
product and K with one adder level a cycle (commit 4aca62d).

A trial synthesis with ``ABC_AREA = 1`` (variant ``abc``) reached only
-173.2 ps after placement repair, against -13.6 ps with the default script, so
the default stays.
