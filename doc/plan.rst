Rigadoon-RSE physical and clocking plan
=======================================

Rigadoon-RSE is built in two levels. The top, ``rse_cluster``, holds the
document input, BM25, the feature queue, the cascade control, the result
output and the APB registers in a central spine. The four cascade stages are
four placed instances of one hardened partition, ``rse_forest``, which is
built once and placed in the four quadrants around the spine. The core clock
is 1.125 GHz (888.9 ps) at the SS corner.

The figures on this page are planning estimates derived from the kit's macro
views and the targets. Measured counts, timing and IR drop are recorded with
the runs in ``runs/``.

Levels and sizes
----------------

=============  ==================================  ==================  ======================================
Level          Instances                           Cells (estimate)    SRAMs
=============  ==================================  ==================  ======================================
top            ``rse_cluster``                     16,000              2 x fakeram_256x128, 1 x fakeram_256x64
partition      ``u_forest0`` to ``u_forest3``      26,000 each         8 x fakeram7_256x32, 8 x fakeram7_128x64
cluster        1                                   120,000             67
=============  ==================================  ==================  ======================================

The partition figures hold at ``LANES`` = 8. Each lane has one node SRAM and
one leaf table, so every lane added to the partition adds eight SRAMs to the
cluster. ``LANES`` may be set from 6 to 12 without a change in the stage
interval. The partition is instantiated without parameter overrides, so the
value built into the partition is the value that the top sees.

``LANES`` is chosen on the predicted placed cell count, not the synthesized
count, because scan, hold and clock tree buffers are added after synthesis.
The count at first synthesis and the growth to the first placement are
recorded, and ``LANES`` is then set to bring the placed partition nearest
26,000 cells. The partition outline and SRAM bands are derived again from the
chosen value.

The estimates of the top and the cluster were too low. The measured sizes
stand, and the design is neither padded nor cut to meet an estimate:

=============  ==========  ==============  ================================
Level          Estimate    Synthesized     Routed
=============  ==========  ==============  ================================
partition      26,000      25,076          27,903 (forest-route-3)
top            16,000      43,748          50,719 (cluster-route-2)
cluster        120,000     144,052         162,331
=============  ==========  ==============  ================================

The top's synthesized count is that of cluster-route-5. By unit, as the
synthesis report counts them:

=========================  =======  ==============================================
Unit                       Cells    Cause of its size
=========================  =======  ==============================================
BM25                       8,445    two quotients a cycle: two 13-stage dividers
                                    (3,215 and 2,944 cells) and their multiplies
stage buffers (four)       7,543    four entries of slot, score and ID per stage
document input             5,805    the two-beat input buffer and the nine-beat
                                    FIFO of 256-bit beats, about 2,800 flip-flops
feature bus                2,991    a 256-bit register stage beside each
                                    partition and its repeaters, about 1,300
                                    flip-flops
APB registers              2,861    shadow parameter set and read multiplexer
admission                  2,601    documents from header to BM25 verdict, and
                                    passed documents waiting for stage 0
counters                   1,981    the counters and their snapshot for APB reads
parameter handshake        1,450    the core's copy of the parameter set and the
                                    BM25 constants derived from it
slot list                  1,207    free list of the 85 queue slots, searched for
                                    both outcomes of a take
model loader               1,014    word select of the payload beats
=========================  =======  ==============================================

Clocks and modes
----------------

=========  ==============  ===========================  ==================
Mode       ``scan_en``     ``clk``                      ``pclk``
=========  ==============  ===========================  ==================
``func``   0               888.9 ps                     5 ns, asynchronous
``shift``  1               10 ns                        10 ns
=========  ==============  ===========================  ==================

Every clock has 25 ps of setup and 8 ps of hold uncertainty, and cells and
nets carry 5% OCV. Setup is signed off at SS and hold at SS and FF. The
fakeram macros have a typical timing view only, so their access, setup and
hold times carry a 10% derate at every corner. ``clk`` and ``pclk`` have no
timed paths between them. Every crossing goes through a synchronizer or the
parameter and snapshot handshake.

Top clock tree
~~~~~~~~~~~~~~

The 25 ps of setup uncertainty covers jitter and the clock error that no
analysis sees. Skew between the top's own registers is not budgeted apart
from it: every path is timed with the propagated tree, and the repair and
useful skew of the tree stage work against the real arrivals. What the tree
must meet is set by the interfaces and the sign-off limits:

=====================================  ===========================  ==========================
Figure                                 Limit                        Reason
=====================================  ===========================  ==========================
port registers against their mean      within 44.4 ps (5% of the    the port budgets count
                                       period) at SS and FF         from the mean
each partition's registers against     within 30 ps                 the partition budgets
the top's registers at its ports                                    count from its own clock
transition at a partition's clock      the partition's own port     as signed off
pin                                    plus 10%
transition at register clock pins      60 ps at TT                  sign-off's clock check
SRAM clock lead over its registers     25 to 75 ps                  the SRAM's 55 ps hold
=====================================  ===========================  ==========================

The tree builder puts the clock gates on a macro tree and balances it against
the free registers with delay buffers at the root of the register tree. The
leaves are then trimmed toward the late end of the registers, with chains that
end in the tree's cell, and useful skew delays leaf nets toward setup misses,
leaving the port registers' leaves alone. The project's own clock report gives
skew, insertion, clock-pin transition and the hold-buffer count at SS and FF.

Resets
------

``rst_n`` and ``presetn`` are asynchronous active-low inputs of the top. Each
is sampled by a two-stage synchronizer in its own clock domain and the
synchronizer output is registered once more before it fans out. Every
flip-flop has a synchronous reset, because the ASAP7 scan flip-flops have no
asynchronous clear. The synchronizer stages are plain scan flip-flops and no
stage but the last feeds anything other than the next stage. Assertion passes
the synchronizer as well as release, so a reset must be held low for at least
three cycles of a running clock to be seen reliably.

Each partition receives the registered core reset on its ``rst_n`` port from
a copy of the last stage of its own (``g_forest_reset[i].u_copy``), which is
placed beside the partition's pins. The four copies and ``core_rst_n`` take
the same synchronizer output, so every one of them releases in the same
cycle. With the one register in the spine, the far row's reset arrived 54 ps
late at SS in flat timing of cluster-route-5.

``doc_ready`` and ``apb_pready`` leave the top from boundary registers whose
inputs are gated by the synchronizer output, one cycle ahead of the registered
reset that the logic uses. The ready ports therefore fall before the logic
behind them enters reset and rise only after it has left it. The APB slave
starts a transfer on ``apb_psel`` and ``apb_penable`` alone, so an access whose
setup phase fell in reset still completes.

Scan
----

Full scan uses SDFHx1 flip-flops. The SDFHx1 has an inverting output (QN), so
every stage of a chain inverts and the shift data at ``scan_out`` depends on
the parity of the chain length. Clock gates are ICGx1 cells with SE driven by
``scan_en``, so every gated clock runs during shift. Chains of ``clk`` and
``pclk`` flip-flops are kept apart and need no lockup latches.

The top has 24 chains and each partition four. Chain 4p+c of the top is chain
c of ``u_forest``\ p (chains 0 to 15), chains 16 to 22 hold the top's ``clk``
flip-flops and chain 23 its ``pclk`` flip-flops. The scan ports are declared
in the RTL, which ties the outputs of the top's own chains to 0 until the flow
stitches them.

Node-step budget
----------------

A node step is a loop through the node SRAM that cannot be pipelined, so it is
budgeted cycle by cycle. Cycle A runs from the SRAM clock to the step
registers (SRAM read, feature select, registering of byte, threshold, right
child and leaf flag). Cycle B runs from the step registers to the SRAM address
pins (compare, next-address mux).

Each lane's two SRAM clock pins are taken off the macro tree and hung on the
lane's own register tree about 50 ps early. At FF an SDFHx1 changes its output
35 to 44 ps after its clock, which with the SRAM clock aligned is less than the
SRAM's derated hold of 55 ps (50 ps x 1.1) and would need a hold buffer on every
SRAM input. With the SRAM clock 50 ps early the launching register changes at
least 35 + 50 = 85 ps after the SRAM clock, which covers 55 ps of hold and 8 ps
of uncertainty without buffers. The same 50 ps is added to cycle A and taken
from cycle B.

===========================  ===========================================  ==============
Cycle                        Derivation at SS                             Logic budget
===========================  ===========================================  ==============
A, SRAM clock aligned        (888.9 - 25 - 240 - 37) / 1.05               about 560 ps
A, SRAM clock 50 ps early    (888.9 + 50 - 25 - 240 - 37) / 1.05          about 605 ps
B, SRAM clock aligned        (888.9 - 25 - 55) / 1.05                     about 770 ps
B, SRAM clock 50 ps early    (888.9 - 50 - 25 - 55) / 1.05                about 720 ps
===========================  ===========================================  ==============

The terms are the period, the setup uncertainty, the derated SRAM access
(218 ps x 1.1 = 240 ps), the SDFHx1 setup of 37 ps and the derated SRAM setup
of 55 ps, and the division applies the 5% OCV. Cycle A spends its budget on the
feature index fan-out, the 96-to-1 byte select over the 768-bit active buffer
and the wires from the SRAM pins. Cycle B needs about 300 ps for the compare
and the address mux, which leaves more than half of its budget after the
50 ps transfer.

Feature-queue port budget
-------------------------

The feature queue is one single-port memory, and at full input rate it has no
spare cycle. Over one stage interval of 48 cycles:

=====================================  ==========  ==================================
Traffic                                Cycles      Origin
=====================================  ==========  ==================================
Writes                                 36          12 candidates x 3 beats, one
                                                   candidate every 4 cycles
Reads                                  12          4 stages x 3 beats, one document
                                                   per stage every 48 cycles
Total                                  48          every cycle of the port
=====================================  ==========  ==================================

Features are written before BM25 decides, so the write load does not fall with
the BM25 pass rate. Reads take priority, so the hand-off keeps its bound, and
writes take every cycle that no read takes. The beat FIFO in front of the queue
absorbs the feature beats that arrive during a run of reads. Beats arrive at 3
per 4 cycles, so the 12 reads of four stages meeting in one burst displace
12 x 3/4 = 9 beats, and the FIFO holds 9 beats. If the cascade keeps stage
reads 11 cycles apart, a burst is 3 reads and about 3 beats wait. The
testbench reports the high-water mark (``BEAT_FIFO_PEAK``) at saturated input.
A dispatch never reads a slot before its three beats are written.

Hand-off
--------

From ``score_valid`` at stage p to the first ``feat_valid`` at stage p+1 takes
at most 8 cycles when stage p+1 holds its credit and no other queue read
waits. The longest pair is ``u_forest1`` (north-east) to ``u_forest2``
(south-west), which crosses the spine and the channel between the rows.

=======  ================================================
Cycle    Step
=======  ================================================
1        score captured in the spine register beside the
         stage's ports
2        running score added and compared with the stage
         threshold
3        slot address presented to the feature queue
4        feature queue read
5, 6     repeater registers to the far row
7, 8     spare
=======  ================================================

In the steady unpruned state each stage runs about 11 cycles behind the one
before it. An assertion in the cluster RTL checks the bound for every pair of
stages and fails the testbench when it fires.

Partition floorplan
-------------------

The partition is placed in R0 as the master orientation and routes on M1 to
M6. At ``LANES`` = 8 the SRAMs take 8 x 8.36 x 42.0 + 8 x 16.72 x 21.6 =
about 5,700 um2 and the cells an estimated 2,900 um2. At 53% utilization this
gives 8,600 / 0.53 = about 16,200 um2, and a rectangle 1.5 times taller than
wide is about 104 x 156 um.

The SRAMs stand in two bands flush with the north and south core edges, lanes
0 to 3 in the north band and lanes 4 to 7 in the south band (``LANES``/2 lanes
per band in general). Every fakeram pin is on one long edge (M4), so the SRAMs
are set in facing pairs, MY beside R0, across pin channels. Each band reads,
west to east:

======================================  ================
Element                                 Width (um)
======================================  ================
two node SRAMs facing across a channel  2 x 8.36 + 7
two stacks of two leaf tables facing    2 x 16.72 + 13
across a channel
two node SRAMs facing across a channel  2 x 8.36 + 7
======================================  ================

The macros and channels take 93.9 um and the band is planned at about 98 um,
with the rest left for halos. A band is about 43 um high (two stacked leaf
tables of 21.6 um), so with clearance the middle region is about 66 um high.

The channel widths follow from the nets at each mouth, which leave on the
vertical layers M3 (36 nm pitch) and M5 (48 nm pitch). A 7 um channel has
7000/36 + 7000/48 = about 340 tracks, about 255 after the router's layer
adjustment. The four leaf tables of a stack bring 4 x 138 = 552 signal nets,
or 4 x 74 + 64 = 360 nets when one write-data bus is shared by every SRAM of
the band, which is allowed because model writes reach one SRAM at a time. A
13 um leaf channel gives about 630 tracks, about 475 after adjustment. A node
channel carries 2 x 43 + 32 = 118 nets and 7 um is enough.

Each lane's logic sits at the mouths of its channels, on the inner side of
its band. The middle region holds the port registers on the west, the feature
buffers in the centre and the reduce tree between them. Every signal port is
on the west edge, centred on its height.

Power pins are M6 straps. A third of the M6 tracks over the partition is kept
for the top. The partition blocks M6 in horizontal bands of about 4 um in every
12 um over its whole height, so its own M6 straps still reach every SRAM, and
its abstract leaves those bands open.

Top floorplan
-------------

The partitions stand 2 x 2 around a central north-south spine, with the west
pair mirrored (MY) so that every partition's ports face the spine. Mirroring
about the vertical axis keeps every pin at its height. The plain channel
between the north and south rows is at most 12 um. The plan set the spine at
44 um for an estimated 16,000 top cells. The top came out at about 45,000
placed cells (7,330 um2), and in a 44 um spine the strip beside the SRAMs was
63% full before the clock tree, whose legalization then failed on 166 cells
(DPL-0036). A 52 um spine took the clock tree, but after it the spine held
8,150 um2 of cells at 58% of its free area on average and up to 75% at its
north end, and the first detailed-routing pass left 40,540 violations there
(runs/cluster-route-1.rst). The spine is therefore 60 um wide, and bands
across the whole die north (17.3 um) and south (8.6 um) of the partition rows
give the document input, APB, BM25 and result logic room at the ends of the
spine, where they meet their ports. With the partition abstract
(109.0 x 162.0 um) and about 4 um at each core edge the outline is

* width: 4.3 + 109.0 + 60.3 + 109.0 + 4.3 = 287.0 um
* height: 4.3 + 8.6 + 162.0 + 10.8 + 162.0 + 17.3 + 4.3 = 369.4 um

which is 1.29 times taller than wide and 0.106 mm2 in area. The same cells
then take about 35% of the free area of the spine and the bands.

=======================  ==============================================
Spine, north to south    Contents
=======================  ==============================================
north band and edge      document input, APB registers, BM25
mid height               the two feature-queue SRAMs stacked north-south
                         (2 x 84 um), cascade control and feature-bus
                         repeaters beside them
south edge and band      tag table, result output
=======================  ==============================================

The queue SRAMs are stacked because side by side they would take about 40 um
of the spine with their halos. Stacked, a 16.7 um macro leaves about
39 um beside it for the cascade control and repeaters. The feature bus is
broadcast from the queue to all four partitions, with a register stage beside
each partition's ports and a separate ``feat_valid`` for each.

Document input and APB pins are on the north edge, result pins on the south
edge. Signals route up to M7. M8 and M9 carry power, and M7 straps join them to
the partitions' M6 power pins.

Power and IR drop
-----------------

=====================  =======  ==============  ==========
SRAM                   Count    Power (each)    Total
=====================  =======  ==============  ==========
fakeram7_256x32        32       3 mW            96 mW
fakeram7_128x64        32       3 mW            96 mW
fakeram_256x64         1        4 mW            4 mW
fakeram_256x128        2        5 mW            10 mW
total                  67                       206 mW
=====================  =======  ==============  ==========

The SRAM power is a planning figure. Over the whole block it is
206 mW / 0.096 mm2 = about 2.1 W/mm2. A partition puts 48 mW on its two bands
of about 98 x 43 um each, about 5.7 W/mm2, so the bands set the grid.

The static IR-drop limit is 3% per rail, shared as 0.5% within the partition
and 2.5% at the top. The drop of the top grid grows with the current density
times the square of the bump pitch, so the pitch for each rail is derived from
the band density rather than the average, and the feed points are spread over
each bump's pad on the M9 straps. The estimate is a pitch of about 36 um or
less per rail. An IR run of both levels at the floorplan stage, with the SRAM
powers above, fixes the pitch.

Port budgets
------------

The top's port budgets come from the targets. A budget holds for both
directions of its interface, because both directions travel the same
distance. Minimum delays are zero, and input and output delays count from the
mean clock arrival at the port registers. Every port is registered at the
boundary.

=============================  ==========  =========  =========
Interface                      Clock       Input      Output
=============================  ==========  =========  =========
documents (``doc_*``)          ``clk``     355 ps     355 ps
results (``res_*``)            ``clk``     445 ps     445 ps
APB (``apb_*``)                ``pclk``    2.25 ns    2.25 ns
=============================  ==========  =========  =========

Partition port budgets
----------------------

The partition is built and signed off once, against one set of port budgets,
and the top must keep each of its four instances within that set. Input and
output delays count from the mean clock arrival at the partition's own port
registers. In the partition's sign-off every input, ``clk`` included, is
driven by a BUFx4_ASAP7_75t_R and every output drives 8 fF. Every functional
port is registered inside the partition.

=================================================  ====  ==================================  ==============  =======
Ports                                              Dir   Register at the other end           Maximum         Minimum
=================================================  ====  ==================================  ==============  =======
``feat_valid``, ``feat_load``, ``feat_data``       in    feature-bus stage beside the pins   300 ps          -30 ps
``feat_credit``                                    out   ``u_cascade`` capture register      400 ps          -30 ps
``score_valid``, ``score_data``                    out   ``u_cascade`` capture register      400 ps          -30 ps
``model_error``                                    out   ``u_cascade`` capture register      400 ps          -30 ps
``rst_n``                                          in    core reset register                 300 ps          -30 ps
``scan_en``, ``scan_in``                           in    none, top ports                     30% of period   -30 ps
``scan_out``                                       out   none, top ports                     40% of period   0
=================================================  ====  ==================================  ==============  =======

The scan budgets come to 266.7 ps and 355.6 ps in ``func`` and to 3.0 ns and
4.0 ns in ``shift``.

Clock at the partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets hold only for a clock that reaches the partition's ``clk`` pin as
the partition's sign-off assumed it. The top must meet two limits at every
instance, at SS and at FF:

==============  ======================================================  ================
Limit           Rule                                                    Value
==============  ======================================================  ================
transition      no slower than a BUFx4_ASAP7_75t_R driving the pin,     not yet measured
                as in the partition's sign-off
arrival         pin arrival plus the partition's port-register          30 ps either way
                insertion within the window of the mean arrival of
                the top's registers at that instance's ports
==============  ======================================================  ================

================================================  ============  ===============
Partition insertion                               Value         Run
================================================  ============  ===============
SS, abstract's latest with the 5% late derate     292.1 ps      cluster-route-2
FF, mean of the port registers                    188.6 ps      cluster-route-2
SS, mean of the port registers                    not recorded  forest-route-3
================================================  ============  ===============

The top's clock tree is balanced to the partition's insertion. Each
partition's clock pin is taken off the tree builder's net and hung on the
latest ungated net of the top's register tree within 120 um of the pin that is
early enough, so that the pin's arrival plus the abstract's SS figure above
meets the mean arrival of the top's registers at the partition's ports. The
tree above the tap is then common to both ends of every boundary path. The
first top build gave the partitions a branch of their own from the clock
port, which shared no path with the top's registers, so the 5% OCV applied to
its whole length and it scaled from SS to FF unlike the register tree. The
top's SRAMs are hung on the register tree in the same way, 50 ps ahead of the
registers around them.

The top's own clock report (``make clock-report-cluster``) checks the window
at SS and FF against the partition's own clock report at the same corner.
Both levels count their port budgets from the mean arrival at their own port
registers, so an offset between the two sets of port registers moves slack
one for one across every boundary path. The window is about the 25 ps of
setup uncertainty that each path carries.

The partition's tree skew and its hold inside (+3.8 ps at FF, forest-route-3)
were signed off with a BUFx4_ASAP7_75t_R at the port, and its abstract gives
the insertion as one value that does not follow the edge at the pin. A slower
edge moves the skew of the partition's own tree without showing in the top's
timing. The routed top of cluster-route-2 hung the south instances on
register-tree nets up to 110 um from their pins, which gave the pins 198 ps
(``u_forest2``) and 99 ps (``u_forest3``) of slew at SS against 73 and 89 ps
in the north row. The transition limit must exclude both south figures. The
clock figures of each instance so far are:

=============  ===============  ===============  ===================  ========================
Instance       Offset at SS,    Offset at FF,    Flat hold inside     cluster-route-5, routed:
               clock tree       routed           at FF, routed        offset SS / FF, slew SS
=============  ===============  ===============  ===================  ========================
``u_forest0``  -8.6 ps          not recorded     +0.1 ps              +14.3 / -5.5, 19.7 ps
``u_forest1``  not recorded     not recorded     +0.6 ps              -0.1 / -10.6, 21.1 ps
``u_forest2``  +24.9 ps         +31.3 ps         -8.4 ps              +32.3 / +20.1, 19.7 ps
``u_forest3``  +25.0 ps         not recorded     -3.3 ps              +32.9 / +20.6, 19.7 ps
=============  ===============  ===============  ===================  ========================

The offsets at SS are the flow's own at the clock-tree stage of cluster-route-2
(placement parasitics). ``u_forest2`` and ``u_forest3`` found no tree net early
enough within the 120 um reach and came out late. The offset at FF is the own
clock report on the routed top, which failed on ``u_forest2`` alone. Since
cluster-route-3 the tap's buffer and its delay buffers stand beside the pin,
outside the partition's edge, so the long wire from the tree net lies ahead
of them. In the next build the chain ends in the tree's BUFx12f_ASAP7_75t_L,
which then drives the pin. In cluster-route-3 ``u_forest2`` came out 22.6 ps
late at the clock-tree stage, and clock-pin slew was not measured.

Derivation from the top floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every feature input and result output meets a top register beside the
partition's pins, so its budget covers one short hop in the top and never the
distance between the rows. The longest hand-off, from ``u_forest1``
(north-east) to ``u_forest2`` (south-west), crosses that distance in cycles 5
and 6 of its 8 (see Hand-off), which load the repeater next to the queue and
then the stage beside the far partition. Each is a full cycle of the top and
is timed by the top's own sign-off. ``rst_n`` also comes from a register
beside the pins, a copy of the core reset register for each instance. One
group does carry the far row inside a budget: the scan ports are wired from
the top's pins on the south edge with no register between. In ``shift``, 30% of the 10 ns period gives
the scan inputs 3 ns.

The partition's 296 signal pins stand on the west edge of the R0 master, on M4
at a pitch of 0.144 um, in a column of 42.5 um centred on its 162.0 um height
(59.8 to 102.3 um, ``clk`` at 79.4 um). Mirroring about the vertical axis
keeps every height, so in both orientations the column faces the spine at the
same height. The top floorplan of cluster-route-3, which the next build keeps,
puts the columns at:

=============  ============  ======  ==========  ===============  ==============
Instance       Place         Orient  Pin edge x  Pin column y     ``clk`` pin y
=============  ============  ======  ==========  ===============  ==============
``u_forest0``  north-west    MY      113.3 um    245.5 to 288.0   265.1 um
``u_forest1``  north-east    R0      173.7 um    245.5 to 288.0   265.1 um
``u_forest2``  south-west    MY      113.3 um    72.7 to 115.2    92.3 um
``u_forest3``  south-east    R0      173.7 um    72.7 to 115.2    92.3 um
=============  ============  ======  ==========  ===============  ==============

The west (MY) pins face the 39.3 um strip between the partition and the SRAM
column (x 152.6 to 169.3 um), and their stage and capture registers stand
directly beside them. The east (R0) pins stand 4.3 um from the SRAM column,
which holds the tag table (y 19.4 to 61.4 um) and the two queue halves
(y 95.0 to 179.0 and 181.2 to 265.2 um). No cell fits in that gap once the
2 um row halos of the SRAMs and partitions are cut out. A pin beside a queue
SRAM is therefore reached over it on M5 and M6 from the strip, across the
SRAM's 16.7 um, the 4.3 um gap and the 2 um halo, or along the column from
the SRAM's end, up to 20 um:

=============  ==================================================  ==============  ================
Instance       Pins beside a queue SRAM                            Detour          Routed, worst
=============  ==================================================  ==============  ================
``u_forest0``  none                                                none            not yet measured
``u_forest1``  137, scan inputs to ``feat_data[127]`` and ``clk``  20 to 23 um     not yet measured
``u_forest2``  none                                                none            not yet measured
``u_forest3``  141, ``feat_data[146]`` to ``scan_out``             20 to 23 um     not yet measured
=============  ==================================================  ==============  ================

On the floorplan alone the R0 placements carry the longest hops,
``u_forest1`` on its inputs and ``u_forest3`` on its outputs, and
``u_forest1``'s clock pin lies at the north end of the upper queue SRAM. The
budgets are taken at the worst of the four instances for each path, which
flat timing names below. At SS the maximum budget of an input must cover the
stage's clock-to-output, the hop and the offset of the stage's clock from the
mean. At FF the minimum budget must cover the earliest change at the pin
against the partition's clock, which the clock at the pin moves one for one.

At the first placement of the top (cluster-place-1, 44 um spine, stand-in
abstract, ideal clocks) the hops around the partitions had these slacks:

=========================================  ==============
Hop in the top                             Setup slack
=========================================  ==============
queue SRAM to the bus repeater             552 ps
repeater to each partition's stage         464 to 558 ps
stage to the partition's ``feat_*`` pins   621 to 708 ps
partition's score outputs to the capture   620 to 718 ps
=========================================  ==============

The repeater-to-stage hop is cycle 6 of the hand-off and carries the far-row
distance. The maximum budgets, 300 ps in and 400 ps out, were set before the
top existed and were kept, because flat timing met setup on every boundary
path with 44.3 ps or more at SS.

Revision from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make flat-timing``) reads both levels' netlists and parasitics
in one session for each mode and corner. The first budgets had minimum delays
of 0. Flat timing of the routed partition of forest-route-2 in the top's
clock-tree database (cluster-route-1, placement parasitics for the top) missed
hold at FF by up to 23.6 ps into the south row and out of the north row. The
partitions then had a clock branch of their own from the clock port, set by
wire delay, which slows less from SS to FF than the register tree, so at FF
the spine registers changed their outputs before the partitions' registers
were clocked. The revision set the minimum delays to -30 ps, which covers
-23.6 ps with 6 ps to spare, and kept every maximum:

===============================================  ========================  ========================
Ports                                            First                     Revised (forest-route-3)
===============================================  ========================  ========================
``feat_*`` inputs and ``rst_n``                  300 ps, 0                 300 ps, -30 ps
``feat_credit``, ``score_*``, ``model_error``    400 ps, 0                 400 ps, -30 ps
scan inputs                                      30% of period, 0          30% of period, -30 ps
scan outputs                                     40% of period, 0          40% of period, 0
===============================================  ========================  ========================

Worst slack in ps at each instance. Each cell gives the first budgets
(forest-route-2 in the clock-tree database of cluster-route-1), the revised
budgets (forest-route-3 in the same database) and the revised budgets in the
routed top (forest-route-3 in cluster-route-2):

==================  ======================  ======================  ======================  ======================
Path                ``u_forest0``           ``u_forest1``           ``u_forest2``           ``u_forest3``
==================  ======================  ======================  ======================  ======================
setup SS, into      122.2 / 23.4 / 37.9     106.9 / 8.0 / 96.8      66.6 / 36.3 / 17.8      44.3 / 14.5 / -2.5
setup SS, out       190.3 / 207 / 277       221.0 / 238 / 234       340.7 / 358 / 362       327.1 / 344 / 389
setup SS, inside    18.6 / 20.4 / 20.4      18.6 / 8.0 / 20.4       18.6 / 20.4 / 16.6      18.6 / 14.5 / -2.5
hold FF, into       59.2 / 93.2 / 101       70.6 / 103.2 / 94.7     -22.7 / 10.5 / 23.6     -6.5 / 23.0 / 64.5
hold FF, out        -22.7 / -11.2 / 32.9    -23.6 / -13.8 / 47.7    3.6 / 13.4 / 77.7       35.2 / 37.7 / 43.7
hold FF, inside     -3.3 / -1.8 / 0.1       -2.9 / -1.4 / 0.6       -22.7 / -0.9 / -8.4     -6.5 / -0.7 / -3.3
hold SS, out        15.5 / 27.7 / 66.8      -1.5 / 10.7 / 99.2      13.4 / 25.5 / 84.8      69.2 / 82.0 / 55.3
==================  ======================  ======================  ======================  ======================

The revised partition cleared every hold miss into the instances. It needed
about 800 more hold buffers at its inputs and outputs, which took setup into
``u_forest1`` from 106.9 to 8.0 ps. The misses out of the north row shrank to
-13.8 ps. The routed top of cluster-route-2 hangs each partition on the
register tree near its pins, so the tree above the tap is common to both ends
of every boundary path. Every boundary hold path then met at SS and FF, and
hold out of the north row rose to +32.9 and +47.7 ps at FF. Hold inside the
south instances missed, following the clock slew at their pins. Setup into
``u_forest3`` missed by 2.5 ps on 3 endpoints, which stands among the top's
open items. The budgets have not been revised a second time.

Figures measured in the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cluster-budgets CLUSTER_BUDGET_STAGE=6_final`` measures, at each
instance and for each group, the latest arrival at SS and the earliest change
at FF, counted from the partition's clock pin plus the insertion of its
abstract (278.1 ps at SS and 185.2 ps at FF in forest-route-5's views), and
for the outputs the time that the top leaves before its capture. On the
routed top of cluster-route-6 (before its ECO stage, which changed no path
at these pins but hold buffers and clock cells), in ps:

==============  ==================  ==========  ==========  ==========  ==========
Group           Budget, max / min   u_forest0   u_forest1   u_forest2   u_forest3
==============  ==================  ==========  ==========  ==========  ==========
``feat_*``      300 / -30           307.3       376.3       210.7       213.0
earliest                            36.5        36.6        -17.3       -5.4
``rst_n``       300 / -30           118.8       171.6       142.6       125.2
scan inputs     266.7 / -30         452.0       418.3       300.8       304.2
results         400 / -30           133.3       180.5       131.0       132.4
scan outputs    355.6 / 0           414.7       424.1       292.6       324.1
==============  ==================  ==========  ==========  ==========  ==========

Every earliest change lies above the -30 ps minimum. The north row's feature
inputs arrive 7.3 and 76.3 ps past their 300 ps maximum, the scan inputs of
every instance in ``func`` past 266.7 ps, and the scan outputs of three
instances need more than 355.6 ps outside. Flat timing still meets every
boundary path of that build and of its ECO result (cluster-eco-2: setup into
the instances +43.6 ps or more, out of them +250.2 ps or more), because the
partition's own paths from those pins keep the rest of the period. The
partition's budgets therefore do not bound the top as the plan meant them
to; they have not been revised a second time, and the flat timing figures
stand for the boundary. The clock figures at the pins come from the own
clock report (cluster-eco-2, in runs/), and the transition of the
BUFx4_ASAP7_75t_R reference is 58.3 ps at SS and 28.0 ps at FF
(forest-route-3, own clock report).

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - Node-step loop: SRAM access, 96-to-1 select over a 768-bit bus,
       compare and next address in 2 cycles, in every lane
     - Register between select and compare, select placed beside the active
       buffer, active buffer duplicated for each band if the wiring calls for
       it. Judged at the first placement.
   * - Feature-buffer wiring among 16 SRAMs with two thirds of M6
     - SRAM bands at the partition edges leave the middle region to the
       buffers and lanes.
   * - Leaf-table channel congestion
     - 13 um leaf channels and a shared write-data bus per band. Global route
       of the placed partition before detailed work.
   * - Far-row hand-off
     - Repeater registers in the spine, and an RTL assertion of the 8-cycle
       bound for every stage pair.
   * - Partition clock latency against the top's flip-flops and SRAMs
     - Top clock tree balanced to the abstract's latency, each partition
       tapped from the register tree with its last buffer beside the pin, and
       the pin held to the transition and arrival limits of the partition
       budgets. Checked by flat timing and the top's own clock report.
   * - IR drop with 64 SRAMs on a 0.096 mm2 block
     - Dense M8 and M9 mesh and a bump pitch derived from the band density,
       checked by IR runs at the floorplan stage.
   * - Cell growth after synthesis (scan, hold and tree buffers)
     - ``LANES`` chosen on the predicted placed count.
   * - One set of partition port budgets for four placements
     - Budgets taken at the worst placement (R0, with pins beside a queue
       SRAM) and revised once from flat timing.
