budgets-1.1: partition budgets measured from the partition's reference and revised
===================================================================================

``make flat-timing FLAT_DIR=build/flat_timing_1.0`` at commit 748be67 on the
signed-off databases of release 1.0 (top: cluster-eco-3, ``7_eco``;
partition: forest-route-5, ``6_final``), both extracted, four sessions of
about 130 s each. Flat timing now measures every port group of every
instance from the partition's reference register, the register nearest the
mean of its registers that the partition's SDC takes, at SS and FF in both
modes (``budgets.csv``). ``make cluster-budgets`` then held the figures
against the revised budgets.

Cause of the excess that release 1.0 reported
----------------------------------------------

Release 1.0's table gave ``feat_*`` into ``u_forest1`` 376.3 ps against a
300 ps budget. That figure counted from the clock pin plus the abstract's
``max_clock_tree_path`` (278.1 ps), on cluster-route-6 before its ECO stage.
From the SDC's reference the same inputs of cluster-eco-3 arrive at 286.9 ps
at SS. The worst of them, ``feat_data[14]``, in ps (``budget_paths.rpt``)::

    stage register clock, after the reference           32.6
    SDFHx1 QN, driving 15.8 fF at 208.6 ps                139.0
    INVx1 over the 23 um hop across the queue SRAM        111.2   (127 ps at the pin)
    wire to the partition's first cell                     ~4
    latest arrival against the reference                  286.9

The partition's first cell, a BUFx2 hold buffer, then took 68.3 ps where
its sign-off behind a BUFx4 gives about 33. Every one of the 258 feature
inputs of every instance is driven by an INVx1, and the transition at the
feature inputs reached 169 to 286 ps at SS, at the scan inputs 177 to 512 ps
(the scan nets run from the south edge without a repeater into the
partition).

The clock part is the offset of the top's registers at the instance's ports
from the partition's reference, measured here for the first time:

=============  ======================  ======================
Instance       SS: reference / top     FF: reference / top
=============  ======================  ======================
``u_forest0``  498.8 / 544.9 (-46.1)   305.7 / 366.7 (-61.0)
``u_forest1``  503.5 / 528.1 (-24.6)   310.2 / 350.1 (-39.9)
``u_forest2``  484.8 / 487.1 (-2.3)    319.5 / 300.5 (+19.0)
``u_forest3``  483.1 / 497.8 (-14.7)   319.4 / 310.9 (+8.5)
=============  ======================  ======================

The clock report of release 1.0 read these as +24.2 to +28.3 ps at SS and
-26.6 to -12.2 ps at FF, because it added the partition's port-register mean
with its driving cell's delay (303.5 ps) to the pin and compared the sum
with the registers at the chip's ports. ``u_forest0`` and ``u_forest1``
were outside the 30 ps window at FF, and ``u_forest0`` at SS.

Revision
--------

The figures, worst of SS and FF, and the budgets before and after, in ps
(latest / earliest):

==============  =============  =============  =============  =============  ==============  ==============
Group           u_forest0      u_forest1      u_forest2      u_forest3      Release 1.0     Revised
==============  =============  =============  =============  =============  ==============  ==============
``feat_*``      261.0 / 55.1   286.9 / 55.2   215.2 / 20.4   219.6 / 32.3   300 / -30       320 / -10
``rst_n``       81.2 / 36.6    132.9 / 57.0   147.6 / 54.7   134.6 / 44.0   300 / -30       180 / 0
results         77.1 / 7.2     126.0 / 22.9   36.9 / 4.1     39.2 / -5.5    400 / -30       160 / -40
scan inputs     395.8 / 107.5  359.7 / 73.4   285.4 / 32.6   290.2 / 30.9   266.7 / -30     444.4 / 0
scan outputs    384.2 / 162.4  387.0 / 151.5  212.8 / 100.3  250.2 / 111.1  355.6 / 0       444.4 / 70
==============  =============  =============  =============  =============  ==============  ==============

Each revised maximum is the latest figure plus the 30 ps window and each
minimum the earliest less 30 ps, rounded outward to 10 ps, the scan maxima
taken up to half the period. Against the revised budgets every figure of
release 1.0 lies inside in both modes, and ``make cluster-budgets`` fails
only on the input transitions, 16 items from
``u_forest0/feat_valid transition 169.3 ps above 64.1 ps at SS`` to
``u_forest0/scan_in[1] transition 503.3 ps above 30.8 ps at FF``. The
transition limit is new in release 1.1, and release 1.0 is the bad input
that shows the check failing.

Flat slack of release 1.0, the before case (ps, ``func``)
-----------------------------------------------------------

==========================  =========  =========  =========  =========  =====
Path                        u_forest0  u_forest1  u_forest2  u_forest3  top
==========================  =========  =========  =========  =========  =====
setup SS, inside            +20.4      +20.4      +20.4      +20.4      +2.1
setup SS, into              +69.3      +139.5     +243.6     +236.3
setup SS, out               +219.4     +230.7     +396.7     +378.2
hold SS, inside             +18.1      +18.0      +18.3      +18.3      +20.8
hold SS, into / out         +177.3 /   +215.1 /   +190.9 /   +176.5 /
                            +72.3      +83.5      +53.2      +48.3
hold FF, inside             +2.8       +2.8       +3.6       +3.6       +7.6
hold FF, into / out         +84.9 /    +105.7 /   +57.4 /    +70.3 /
                            +38.1      +45.5      +38.3      +38.4
==========================  =========  =========  =========  =========  =====

What was not measured: the load that each partition output drives in the top
against the 8 fF of its sign-off.
