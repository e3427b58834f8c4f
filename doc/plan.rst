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
each partition's reference register    within 30 ps at SS and FF    the partition budgets
against the top's registers at its                                  count from it
ports
transition at a partition's clock      the partition's own port     as signed off
pin                                    plus 10%
transition at register clock pins      60 ps at TT                  sign-off's clock check
SRAM clock lead over its registers     30 to 75 ps                  the SRAM's 55 ps hold
=====================================  ===========================  ==========================

The tree builder puts the clock gates on a macro tree and balances it against
the free registers with delay buffers at the root of the register tree. The
leaves are then trimmed toward the late end of the registers, with chains that
end in the tree's cell, and useful skew delays leaf nets toward setup misses,
leaving the port registers' leaves alone. The project's own clock report gives
skew, insertion, clock-pin transition and the hold-buffer count at SS and FF.

A clock gate's enable is checked at the gate's own clock pin, which lies
about 230 ps ahead of the registers at SS, so an enable path has that much
less time than a register path. The ECO stage spreads the cells of each
enable path that still misses setup along the line from its start to the
gate, with their other loads behind a buffer beside each. Placement had put
``res_ready``'s input buffer and gate 78 um from the pin and 55 um from the
result data's clock gate (release-1.2-rc1).

Port registers can also come late from the tree's repeaters after their
clock gate, with no trim buffer left to take out. In release-1.2-rc1 four
scan chain ends in ``u_doc_input``'s first FIFO entry, at the far end of
their gate's branch, stood 76.5 ps after the mean at sign-off. The ECO stage
moves each leaf's port registers that are still more than 40 ps late to a
branch of their own, a BUFx12f_ASAP7_75t_L beside the driver one level up,
and lifts the branch one level at a time while they are late, never above
the gate. The branch's wire then skips the repeaters, and it hangs on the new
buffer rather than on the other loads of the net that feeds it.

The partition budgets (see Partition port budgets) are not seen by the top's
own sign-off, which times the boundary paths through the partition's view,
so repair can leave a boundary path inside the top's timing and outside its
budget. Release 1.2 did so at four ports: ``u_forest1``'s ``rst_n`` 262.6 ps
after its reference against 180 ps, its reset copy driving a scan load beside
the inverter and two repeaters standing 30 um west and 32 um south of the
28 um run to the pin, and three scan ports on BUFx3 and BUFx4 repeaters over
119 to 185 um of wire. The ECO stage measures every partition port as flat
timing does, at SS, from the partition's clock pin and the reference latency
beside its view, against the budgets of the partition's SDC. The top cells
of the worst path of each port within 10 ps of its budget are made again at
even steps along the run, longer axis first and clear of the macros, as
BUFx12f_ASAP7_75t_L where they are buffers, with buffers added so that no
step exceeds 60 um or taken out where the run needs none. The other loads of
each cell, and of a register that starts the path, go behind a buffer beside
it; a cell beside a chip port or after a partition output keeps its place.

Top clock tree wires
~~~~~~~~~~~~~~~~~~~~

The tree is built for the wires that it is routed with. No tree wire runs
more than 35 um from its driver to a load without a repeater, and every
repeater is the tree's cell, BUFx12f_ASAP7_75t_L. The tree's nets above the
leaves are routed on M5 to M7. Leaf nets reach register pins on M1 and may use every layer.
The clock-tree stage estimates clock wires with the platform's own clock
figure, 51.4 ohm/um and 0.145 fF/um, which the platform correlates with
routed clock nets.

========================================  =====================  ==========================
Figure                                    Value                  Source
========================================  =====================  ==========================
M5 wire                                   19.3 ohm/um,           platform
                                          0.172 fF/um
routed against estimated, long tree       +12% R, +12% C, two    cluster-eco-4
wires                                     thirds of C coupling
tree wire between a partition's tap and   up to 330 um           cluster-eco-4
the registers at its ports, not shared
share of the 30 ps window left to the     6 ps
routed drift of that wire
========================================  =====================  ==========================

The length follows from the partition window. A wire of length L has a
distributed delay of about 0.38 r c L\ :sup:`2`, so 12% more resistance and
capacitance move it by about 25%. Over an unshared branch of length D cut into
stages of L, the drift is 0.25 x 0.38 r c D L, which is
3.1 x 10\ :sup:`-4` ps/um\ :sup:`2` x D x L with M5's figures. For D = 330 um,
stages of 165 um (rc1's two long wires) give 17 ps, stages of 50 um give
5.2 ps and stages of 35 um give 3.6 ps. The model accounts for the two long
wires alone. The registers at ``u_forest1``'s ports moved about 42 ps against
the partition's pin in rc1, the rest coming from the other wires and cells of
the branch, so on the same ratio 50 um stages leave about 13 ps and 35 um
stages about 9 ps. Each repeater also charges its stage of wire beside the
next repeater's 2.3 fF input, which adds about 0.6 ps a stage at 35 um. The partition's own tap and delay chain are cells a few um apart and
kept their delay within 3 ps in rc1. A stage of BUFx12f and 35 um takes
about 18 to 25 ps at SS, so the register tree gets later, and the partition
taps follow with later tap nets or longer delay chains. The shorter stage
costs insertion: the registers' mean arrival at SS was 670 ps at global
route with 35 um stages against 579 ps with 50 um stages (cluster-cts-11,
cluster-cts-10). It also shortens the leaf wires that the leaf trim and
useful skew estimate, and with 50 um stages that estimate was up to 43 ps
short of the router's on a leaf driver's net, which gave setup -49.2 ps at
global route against -20.4 ps with 35 um stages.

The estimate matters as much as the length. With the mean of the
platform's M5 to M7 figures (13.9 ohm/um), the global route's layer-aware
estimate put the registers at the partitions' ports 42 to 60 ps later than
the tree stage had, stage by stage along the repeated trunk, because every
50 um stage also climbs from the cells' M1 pins to M5 and back and the router
takes other layers and detours. With the platform's clock figure the tree
stage put the same registers 0 to 24 ps later than global route
(cluster-cts-6). A rule of twice the spacing on the clock layers, to cut the
coupling, stopped global route with 1,738 overflowing edges in the spine
(cluster-cts-5), and clock layers M6 and M7 alone did not converge either
(cluster-cts-7), so the tree keeps the default rule and M5 to M7.

The tree builder places its own buffers along the tree's wires every 35 um
and balances the tree with them. The stage then repeats the wires that are
still longer twice: once after the tree builder, before the leaves are
trimmed, and once after the partition and SRAM taps are hung, since
a partition's tap buffer stands beside its pin up to 120 um from the tree net
that it takes. The partition taps are then measured again and trimmed. A tap
chosen before its wire was repeated can come out late with no delay buffer
left to take out, and the trim then cannot correct it. The stage logs the
longest driver-to-load distance above the leaves and on a leaf (FLW-0959).
The global route stage trims the partition taps again on the router's
layer-aware estimate, because the placement estimate that the tree stage
trims them with put a tap up to 37 ps earlier than the router did
(cluster-cts-11). A late partition first loses the delay buffers after its
tap and then moves its own branch, the buffers between the partition's pin
and the first shared tree net, one net up the tree at a time. An early
partition gets delay buffers after its tap. Each edit is routed
incrementally and kept only where it lowers the larger offset of SS and FF,
and timing is repaired once more after the edits. The window is judged
before detailed routing by the own clock report at SS and FF, on the tree
stage's database with the stage's estimate and on the global route's
database with the router's layer-aware estimate.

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

The registers that take the read data stand behind the lane's field clock
gate and can lie well ahead of the lane's mean, so the tree stage counts the
50 ps from the earlier of the lane's mean and those capture registers. It
then keeps each lead over the lane's mean at 65 ps at most, 10 ps inside the
own clock report's window of 30 to 75 ps, because routing moved one lead by
5.4 ps. A delay buffer moves a tap by 27 to 30 ps, so for a tap over the cap
the stage measures LVT and RVT tap and pin buffers with up to two more delay
buffers and keeps the earliest arrival within it (forest-route-8: leads of
42.8 to 64.2 ps routed). The ECO stage then delays the leaves of capture
registers that still miss, one buffer for each 20 ps of the miss, where the
paths that they launch allow it, and never a leaf of port registers, whose
spread about their mean the port budgets rely on. A last stage on the routed
ECO database swaps the cells of the worst setup paths to a faster flavour of
the same footprint until setup has 10 ps, undoing any swap that takes hold
below 5 ps. No wire moves, so the partition's views stay those of the ECO
database, and its database is the partition's final result.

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

Each port delay counts from the clock at one reference register of its own
clock (``clk`` for the document and result ports, ``pclk`` for APB), the top
register whose arrival, midway between early and late, lies nearest the mean
of that clock's registers in the top (``at_mean_arrival``). The chip times these ports with
the hand-off SDC, which names the register (see the integration notes). Every
reading chooses its own register near its own mean, and a hold check launches
the input from that register's early arrival. In release 1.1 the readings at
FF were these, in ps:

==========================  ===============================  ==============================================  ========  =======
Reading                     Mean                             Reference register                              Midway    Early
==========================  ===============================  ==============================================  ========  =======
top sign-off (FF alone)     311.5, the top's 10,282          ``u_cascade/score_q[81]``                       311.5     290.1
                            registers
flat timing (FF alone)      311.2, 23,669 registers of       ``u_forest1/u_features/north_features[136]``    311.2     288.8
                            both levels
flow, final stage           chosen on the estimated tree     ``u_doc_input/g_fifo[6].data[175]``             321.8
==========================  ===============================  ==============================================  ========  =======

The partition's register has a deeper tree, so its early arrival lies further
below its midway one, and flat timing launched the ``doc_data`` inputs 1.3 ps
earlier than sign-off. That is the whole difference between the two
readings' -0.9 and +0.39 ps. The larger fault was the flow's: its written SDC
kept the register that the clock-tree stage had chosen, which the routed tree
put 10.3 ps after the FF mean, so the ECO stage's 10 ps hold margin on these
inputs was spent against a late reference. The ECO stage now reads the
constraints again once the routed parasitics are in, which chooses the
register nearest the routed mean at SS and FF together, and repairs the hold
of the document, result and APB inputs 5 ps beyond their budgets, on top of
its 10 ps margin. On release 1.1's routed top the register that the ECO
stage now chooses (``u_bm25/u_divider_even/g_step[6].shifted[5]``) lies
2.1 ps before sign-off's at FF (midway), and flat timing's launched 1.3 ps
before sign-off's, so the 5 ps covers each. Flat timing's mean also takes in
the partitions' registers, 57% of them, so it moves with the partitions'
offsets, by about 0.57 times their mean. The 5 ps therefore covers a mean
partition offset of up to about 8.8 ps on top of the 1.3 ps, and flat timing
fails on any negative figure, so a larger shift is seen there.

The partition's fast view holds one delay for each arc, the late one, so a
path from a partition output reads about 5% more hold in the top's timing
than in flat timing. On release-1.2-rc1's routed top the ECO stage read hold
+5.4 ps at worst, and flat timing -0.1 ps from a ``u_forest0`` score output.
The ECO stage therefore repairs with the partition's arcs 5% faster again.
It also repairs new nets on placement estimates, and in the same build
``u_model_loader``'s load paths, met in the stage, read -19.1 ps once routed.
A last stage on the routed ECO database swaps the cells of the worst setup
path to a faster flavour of the same footprint until setup has 10 ps,
undoing any swap that takes hold below 5 ps, as the partition's flow does.
No wire moves, so the extracted parasitics stay valid, and its database is
the top's final result.

Partition port budgets
----------------------

The partition is built and signed off once, against one set of port budgets,
and the top must keep each of its four instances within that set. In the
partition's sign-off every input, ``clk`` included, is driven by a
BUFx4_ASAP7_75t_R and every output drives 8 fF. Every functional port is
registered inside the partition.

Every input and output delay counts from the partition's reference register.
The partition's SDC takes the register whose clock arrival, midway between
early and late, lies nearest the mean of all its registers (``at_mean_arrival``),
at each corner. The abstract step writes that register's latency from the
``clk`` pin, late and early, beside each Liberty view
(``rse_forest_WC.reference``, ``rse_forest_BC.reference``). The top places
the partition's clock pin against that latency, the top's clock report
measures the window below against it, and flat timing measures every budget
from the register itself.

=================================================  ====  ==================================  ==============  =======
Ports                                              Dir   Register at the other end           Maximum         Minimum
=================================================  ====  ==================================  ==============  =======
``feat_valid``, ``feat_load``, ``feat_data``       in    feature-bus stage beside the pins   320 ps          -10 ps
``rst_n``                                          in    core reset copy beside the pins     180 ps          0
``feat_credit``, ``score_*``, ``model_error``      out   ``u_cascade`` capture register      160 ps          -40 ps
``scan_en``, ``scan_in``                           in    none, top ports                     50% of period   0
``scan_out``                                       out   none, top ports                     50% of period   70 ps
=================================================  ====  ==================================  ==============  =======

The scan maxima come to 444.4 ps in ``func`` and 5.0 ns in ``shift``.

The 8 fF that the partition's sign-off puts on each output is a budget of the
top's placement. The placement stage isolates every partition output whose
net spans more than 20 um (half perimeter of its pins) with a
BUFx4_ASAP7_75t_R beside the pin, 2 um outside the partition's edge, and the
short net between pin and buffer is kept from later repair. The pin then sees
the buffer's 0.51 fF input and a few um of wire. An output within 20 um drives
at most about 20 um of M2 to M4 wire (0.15 to 0.19 fF/um, under 4 fF) and the
register pins beside the partition, inside 8 fF. The top drives the partition
inputs the same way, with drivers of at least x4 strength. Release 1.1 buffered
its outputs in the ECO stage on routed nets instead, 90 of the 124 at the same
20 um, and its largest routed load was 7.13 fF, where rc1 without them reached
21.0 fF. With the isolation at placement the routed top of cluster-route-9
put at most 5.58 fF on an output before its ECO stage.

Clock at the partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets hold only for a clock that reaches the partition's ``clk`` pin as
the partition's sign-off assumed it. The top must meet two limits at every
instance, at SS and at FF:

==============  ======================================================  ================
Limit           Rule                                                    Value
==============  ======================================================  ================
transition      no slower than a BUFx4_ASAP7_75t_R driving the pin,     58.3 ps SS,
                as in the partition's sign-off, plus 10%                28.0 ps FF, +10%
arrival         pin arrival plus the reference register's late          30 ps either way
                latency, against the mean late arrival of the top's
                registers at that instance's functional ports
==============  ======================================================  ================

Each boundary path runs between the partition's registers and the top's
registers at its ports, so an offset between the two moves every boundary
figure one for one. The 30 ps window is the margin that each budget carries
(see Revision from flat timing).

The top hangs each partition's clock pin on the register tree above its own
port registers, within 120 um of the pin, with a BUFx12f_ASAP7_75t_L tap
buffer and its delay buffers beside the pin, outside the partition's edge.
The tree above the tap is then common to both ends of every boundary path.
The tap net and the number of delay buffers are chosen for the least of the
larger offset of SS and FF, each corner's offset taken against that corner's
reference latency (271.7 ps at SS and 171.6 ps at FF for the partition of
release 1.0). The top's port registers and the partition's registers scale
differently from SS to FF, because the top's tree has long wires and the
partition's is dominated by cells. In the routed top of release 1.0 the FF
offset lay 15 ps below the SS offset in the north row and 21 to 23 ps above
it in the south row. A tap balanced at SS alone left the FF offsets near the
edge of the window, and the ECO stage then moved the north pins by delay
cells whose size came from an earlier result's clock report. The tap is now
chosen at the clock-tree stage from the stage's own arrivals, and no clock
figure measured on an earlier result enters the build. The registers at
the partitions' ports are kept out of the useful-skew step, as the chip's
port registers are.

The first trial of this rule on the placed top of release 1.0, with the
partition of release 1.0, gave these offsets at the clock-tree stage
(placement parasitics), in ps:

=============  ==========  ==========
Instance       SS          FF
=============  ==========  ==========
``u_forest0``  -4.2        -16.3
``u_forest1``  +3.9        -5.7
``u_forest2``  -18.4       +4.8
``u_forest3``  -12.3       +7.7
=============  ==========  ==========

The first top built on the rule (cluster-route-7, on the partition of
forest-route-6 after its ECO stage) gave, at its clock-tree stage:

=============  ==========  ==========
Instance       SS          FF
=============  ==========  ==========
``u_forest0``  -12.9       +0.8
``u_forest1``  -14.1       +4.6
``u_forest2``  +25.1       +26.8
``u_forest3``  +9.1        +25.8
=============  ==========  ==========

``u_forest2`` came out late at both corners. Of the 25 free tree nets within
120 um of its pin, only the clock root's net is early enough, and the tap's
long wire from it made the pin late; the next nets of the register tree
arrive about 160 ps later. A tap built as two buffers with the long wire
between them, or a trunk net nearer the south row, was the open fix. On the
placement of release-1.1-rc1 the same rule put every instance within 16.4 ps
(cluster-cts-4), so that fix has not been built.

The tap's choice predicts every candidate net with the tap delay measured on
one of them, and the SRAM taps load the tree after it. On forest-route-8's
partition the stage left ``u_forest3`` at -37.6 ps at SS and -4.1 ps at FF,
where one more delay buffer would have served. Once every tap is hung, the
stage now measures each partition's offsets again and makes its delay chain
one buffer longer or shorter while that lowers the larger offset of the two
corners (cluster-cts-4):

=============  ==========  ==========  ==========  ==========
Instance       SS, before  FF, before  SS, after   FF, after
=============  ==========  ==========  ==========  ==========
``u_forest0``  +1.2        +4.1        +1.2        +4.1
``u_forest1``  -11.1       -0.3        +6.3        +10.1
``u_forest2``  -17.4       +6.6        -17.4       +6.6
``u_forest3``  -37.6       -4.1        -20.2       +6.5
=============  ==========  ==========  ==========  ==========

A delay buffer adds about 23 ps at SS and 14 ps at FF, so each buffer moves
the difference between the corners by about 9 ps, and the step of 23 ps
leaves ``u_forest2`` of cluster-cts-3 at -18.4 ps (no further buffer) or
+18.8 ps (one more). A finer delay step would centre it closer. The window
is checked again on the routed, extracted top by the own clock report at SS
and FF, and the budgets themselves by flat timing.

Routed, the window moved in release 1.1. In release-1.1-rc1 ``u_forest1``
left the tree stage at +2.2 ps (SS) and -2.9 ps (FF) and the routed top at
-39.0 and -38.5 ps: the partition's pin kept its delay against the root,
while the feature bus registers at its ports came 42 ps later, in two tree
wires of 163 and 169 um. Release 1.1's ECO stage therefore trimmed each
partition's chain again on the extracted tree. The tree was then built with
repeaters every 50 um and estimated at the platform's clock figure (see Top
clock tree wires), and the window judged at global route. On that tree the
offsets held from the tree stage to the routed top, and the ECO stage no
longer trims the partitions (cluster-cts-9, cluster-route-9), in ps:

=============  ===============  ===============  ===============
Instance       tree stage       global route     routed
               SS / FF          SS / FF          SS / FF
=============  ===============  ===============  ===============
``u_forest0``  +10.4 / -3.0     -5.1 / -1.4      -1.7 / -0.0
``u_forest1``  +21.4 / -1.8     +25.9 / +12.8    +23.4 / +9.2
``u_forest2``  -10.8 / +6.5     -24.0 / -1.5     -19.8 / +2.9
``u_forest3``  +6.1 / +14.9     +1.7 / +13.4     +6.9 / +17.6
=============  ===============  ===============  ===============

The 35 um tree of the changed design put every partition late on the
router's estimate, by up to 45.2 ps, although the tree stage had placed
them within 19.1 ps. The taps are therefore trimmed again after global
route (see Top clock tree wires), which left them within the window there
(cluster-cts-11, cluster-cts-12), in ps:

=============  ===============  ===============  ===============
Instance       tree stage       global route     after the retrim
               SS / FF          SS / FF          SS / FF
=============  ===============  ===============  ===============
``u_forest0``  +17.3 / +4.7     +16.8 / +16.6    -1.6 / +5.3
``u_forest1``  +3.1 / -12.2     +10.9 / +9.2     -6.7 / -1.6
``u_forest2``  +9.9 / +16.8     +9.2 / +18.4     -7.8 / +8.0
``u_forest3``  +6.5 / +19.1     +37.5 / +45.2    -14.6 / +13.4
=============  ===============  ===============  ===============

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
the top's pins on the south edge with no register between.

The partition's 296 signal pins stand on the west edge of the R0 master, on M4
at a pitch of 0.144 um, in a column of 42.5 um centred on its 162.0 um height
(59.8 to 102.3 um, ``clk`` at 79.4 um). Mirroring about the vertical axis
keeps every height, so in both orientations the column faces the spine at the
same height. The top floorplan puts the columns at:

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
SRAM's 16.7 um, the 4.3 um gap and the 2 um halo, about 23 um in all
(``u_forest1``: 137 pins, the scan inputs to ``feat_data[127]`` and ``clk``;
``u_forest3``: 141 pins, ``feat_data[146]`` to ``scan_out``).

A feature input's latest arrival is the stage register's clock offset from
the partition's reference, its clock-to-output, and the drive over the hop.
In release 1.0 (cluster-eco-3) ``u_forest1``'s worst feature input,
``feat_data[14]``, arrived 286.9 ps after the reference at SS: the stage
register's clock lay 32.6 ps after the reference, its SDFHx1 took 139.0 ps to
drive 15.8 fF, and the INVx1 that ends every stage register took 111.2 ps
over the 23 um to the pin, with 127 ps of transition there. The partition's
first cell then took 68 ps where its sign-off, behind a BUFx4, gave it
about 33. The west pins' worst, 261.0 ps at ``u_forest0``, held a clock
offset of 46.1 ps. Two changes in the top act on those causes: the clock-tree
stage places the partitions against the reference at both corners (above),
and every inverter or buffer that drives a partition input is raised to
the BUFx4's strength (x4) after global placement, as the partition's sign-off
assumes.

At SS the maximum budget of an input must cover the stage's clock-to-output,
the hop and the offset of the stage's clock from the reference, and at FF the
minimum budget must cover the earliest change at the pin against the
reference, which the clock at the pin moves one for one. The outputs are
measured as the time that the top leaves before its capture, counted the
same way. The setup and hold uncertainty enter an output figure once: the
top's required time holds them, and so does the partition's own check
against its output delay, so they cancel.

Revision from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make flat-timing``) reads both levels' netlists and
parasitics in one session for each mode and corner, and in ``func`` measures
every port group of every instance from the instance's reference register:
an input's latest and earliest arrival at its first cell inside the
partition, and an output's required time at its driver there (``budgets.csv``).
``make cluster-budgets`` holds those figures against the budgets in the
partition's SDC.

The first budgets, those of release 1.0, had a maximum of 300 ps on the
feature inputs and ``rst_n``, 400 ps on the results, and 30% and 40% of the
period on the scan ports. Their minima, first 0, were set to -30 ps (0 on the
scan outputs) after flat timing on placement parasitics for the top
(cluster-route-1), before any extracted top existed.

The revision that the requirements ask for comes from flat timing of the
signed-off top of release 1.0 (cluster-eco-3, extracted at both levels),
measured from the reference register. Each maximum is the latest figure of
the four instances, at SS or FF, plus the 30 ps window, and each minimum the
earliest less 30 ps, both rounded outward to 10 ps. The scan maxima, 430 and
420 ps by that rule, are taken up to half the period so that they scale with
the shift clock. In ps:

==============  ==================  ==================  ==================  ==================  ==================
Group           ``u_forest0``       ``u_forest1``       ``u_forest2``       ``u_forest3``       Budget, first /
                latest / earliest   latest / earliest   latest / earliest   latest / earliest   revised
==============  ==================  ==================  ==================  ==================  ==================
``feat_*``      261.0 / 55.1        286.9 / 55.2        215.2 / 20.4        219.6 / 32.3        300, -30 /
                                                                                                320, -10
``rst_n``       81.2 / 36.6         132.9 / 57.0        147.6 / 54.7        134.6 / 44.0        300, -30 /
                                                                                                180, 0
results         77.1 / 7.2          126.0 / 22.9        36.9 / 4.1          39.2 / -5.5         400, -30 /
                                                                                                160, -40
scan inputs     395.8 / 107.5       359.7 / 73.4        285.4 / 32.6        290.2 / 30.9        266.7, -30 /
                                                                                                444.4, 0
scan outputs    384.2 / 162.4       387.0 / 151.5       212.8 / 100.3       250.2 / 111.1       355.6, 0 /
                                                                                                444.4, 70
==============  ==================  ==================  ==================  ==================  ==================

The feature inputs, ``rst_n`` and the results lay inside their first budgets
at every instance. The scan ports did not: the scan inputs arrive over the
wire from the top's south edge, and in ``func`` the top's scan input budget
leaves them most of a cycle, which the partition must now meet. The scan
inputs and outputs reach only the first and last register of each chain.
``scan_en`` reaches every SE pin, but it is held at 0 by case analysis in
``func`` and is timed only in ``shift``, where half of 10 ns leaves its tree
4.6 ns.

Each figure above holds the clock offset of its own launch or capture
register in the top. Taken out, the longest feature input path is 254.3 ps
(``u_forest1``, the hop over the queue SRAM) and the shortest 40.9 ps at FF
(``u_forest2``). ``rst_n`` spans 41.1 to 151.6 ps, and the results need at most
110.2 ps and at least 1.1 ps. The budgets therefore leave each register at
an instance's ports this offset from the partition's reference:

=============================  ==============  ==============
Registers in the top           Later by        Earlier by
=============================  ==============  ==============
feature-bus stage              65.7 ps         50.9 ps
core reset copy                28.4 ps         41.1 ps
``u_cascade`` capture          41.1 ps         49.8 ps
=============================  ==============  ==============

The window of 30 ps holds the mean of those registers, and their spread
about the mean is whatever the tree gives them. In release 1.0 one stage
register at ``u_forest0`` lay 56.6 ps after the reference at SS while the
mean lay 46.1 ps after it. The window is therefore the tree's target, and
the budgets are held by ``make cluster-budgets`` on flat timing of the routed
top, which reads every register's own arrival. The scan ports have no
register in the top, so their figures move with the top's insertion delay,
which no limit bounds. Their margins (48.6 ps late at ``u_forest0``, 30.9 ps
early at ``u_forest3``) are measured in both modes by flat timing.

The figures that release 1.0 recorded for this table (cluster-route-6:
376.3 ps into ``u_forest1``, scan inputs up to 452.0 ps) counted from the
clock pin plus the abstract's ``max_clock_tree_path`` (278.1 ps), and the
clock report counted the partition's insertion from its own port-register
mean with the driving cell's delay in it (303.5 ps), against the top's
registers at the chip's ports. Neither is the reference of the partition's
SDC, which lies about 272 ps after the pin at SS, and the registers at the
chip's ports are not those at the partition's. Every figure, window and tap
now counts from the one reference above. The budgets were taken from a
build whose clock taps, ECO delay cells and partition input drivers release
1.1 changes, so the figures of the rebuilt top stand beside them in runs/
as the after case.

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
     - Each partition tapped from the register tree above its own port
       registers, with its last buffer beside the pin, placed against its
       reference register's latency at SS and FF, and the pin held to the
       transition and arrival limits of the partition budgets. Checked by the
       top's own clock report and by flat timing.
   * - IR drop with 64 SRAMs on a 0.096 mm2 block
     - Dense M8 and M9 mesh and a bump pitch derived from the band density,
       checked by IR runs at the floorplan stage.
   * - Cell growth after synthesis (scan, hold and tree buffers)
     - ``LANES`` chosen on the predicted placed count.
   * - One set of partition port budgets for four placements
     - Budgets taken at the worst of the four instances from flat timing with
       extracted parasitics at both levels, counted from the partition's
       reference register, with the 30 ps clock window as margin, and held
       at every instance by ``make cluster-budgets`` on flat timing of the
       routed top.
