Rigadoon-RSE integration notes
==============================

Rigadoon-RSE is delivered as one hard block, ``rse_cluster``, of
287.0 x 369.4 um (0.106 mm2). It takes candidate documents on a 256-bit
valid/ready port from the fetch unit, gives ranked results on a 64-bit
valid/ready port to the merge unit, and is programmed over APB. Inside it the
four cascade stages are placed instances of the hardened partition
``rse_forest``, which the chip never sees on its own. The chip places 16 copies
of the block. The ports and registers are listed in the interface document and
the packet formats in the specification.

Each figure names the run that produced it, and the run table of the
repository gives each run's commit.

Outline and pins
----------------

The outline is 287.010 x 369.360 um (cluster-route-2). Every signal pin lies
on the north or south edge, on M5, within the span of the central spine
(x 114.3 to 172.7 um from the lower-left corner), at least two M5 tracks
apart. The east and west edges and the rest of the north and
south edges carry no pins.

======  ===================================================================  ====
Edge    Ports                                                                Pins
======  ===================================================================  ====
north   ``clk``, ``rst_n``, ``doc_valid``, ``doc_ready``, ``doc_data``,      343
        ``pclk``, ``presetn``, ``apb_*``
south   ``res_valid``, ``res_ready``, ``res_data``, ``scan_en``,             115
        ``scan_in``, ``scan_out``
======  ===================================================================  ====

The block leaves no routing layer over its outline to the chip. M1 to M7
carry its own signals and are obstructed in its abstract, and M8 and M9 carry
its supply mesh, with the M9 straps as its power pins. Chip signals therefore
reach the block only at its edge pins.

=========  =============================================  ==============================================
Layer      Over the partitions                            Over the spine and the bands
=========  =============================================  ==============================================
M1 to M5   partition signals and supply                   top signals, M1 and M2 rails, M5 straps
M6         partition signals and supply straps, with a    top signals, M6 straps
           band of 4 um in every 12 um kept free for
           the top's signals
M7         top signals and supply straps                  top signals and supply straps
M8, M9     supply mesh                                    supply mesh
=========  =============================================  ==============================================

Each partition (109.0 x 162.0 um) keeps 14 such M6 bands over its whole
width, and its abstract leaves them open.

Supply grid and bumps
---------------------

The block has one supply rail (``VDD``) and one ground rail (``VSS``). The
width is that of one strap and the pitch that of a ``VDD`` and ``VSS`` pair:

==========  =========  ==========  ====================================================
Layer       Width      Pitch       Extent
==========  =========  ==========  ====================================================
M1, M2      0.018 um   0.54 um     rails along the rows
M5          0.12 um    2.7 um      spine and bands, 2 um clear of the partitions
M6          0.288 um   2.7 um      spine and bands, 2 um clear of the partitions
M7          0.544 um   5.4 um      whole core, joined to the partitions' M6 pins
M8          1.6 um     5.4 um      whole core
M9          1.6 um     5.4 um      whole core, power pins
==========  =========  ==========  ====================================================

Inside each partition M5 straps stand at 5.4 um (1.08 um over the SRAMs) and
its M6 power pins lie in the open parts between the bands. The core grid's M5
and M6 straps are kept 2 um off the partitions, because an M6 strap that ends
at a partition's edge bends into its pins there (M6.AUX.3). The routed top of
cluster-route-2 had its M6 straps across the partitions' bands and 34 such
markers, and M7 to M9 straps at 10.8 um. The 5.4 um straps were built through
global route in cluster-route-3, and the 2 um clearance was routed in
cluster-route-5, whose DRC passes.

Power enters through bumps on the M9 straps. Each rail has a square array at
a 36 um pitch with 12 um pads, and VSS is offset by half a pitch in x and y
from VDD. Each pad feeds three points along every M9 strap of its rail under
it.

======  =============================  =====  ===============
Rail    Bump centres (um)              Bumps  Current each
======  =============================  =====  ===============
VDD     (9 + 36i, 9 + 36j)             88     about 8.2 mA
VSS     (27 + 36i, 27 + 36j)           80     about 9.0 mA
======  =============================  =====  ===============

Coordinates count from the block's lower-left corner, and the top row of VDD
bumps lies on the north edge. A chip with one uniform 36 um array must place
the blocks on multiples of 36 um, for example 288 um apart in x and 396 um in
y, so that every block sees this pattern.

The block draws 454.3 mW (cluster-route-6 sign-off), of which 418 mW in the
four partitions at 104.5 mW each (forest-route-3). At 0.63 V, the supply of
the IR runs, that is 0.72 A per rail, and the 16 blocks draw about 7.3 W and
11.5 A per rail. These are estimates, because 98.7 mW of each partition's
104.5 mW is SRAM power from typical-only views (forest-route-1).

The static IR-drop limit is 3% per rail from the bumps to the cells, of which
0.5% is allowed inside each partition and 2.5% at the top.

=========  ========================================  ================================  ===============
Level      Grid and analysis                         Worst drop                        Run
=========  ========================================  ================================  ===============
partition  sign-off                                  0.484%, worse rail                forest-route-3
top        10.8 um straps, sign-off                  VDD 4.75%, VSS 5.14%              cluster-route-2
top        10.8 um straps, floorplan                 VDD 5.56%, VSS 5.86%              cluster-route-2
top        5.4 um straps, floorplan, 36 um bumps     VDD 2.75%, VSS 2.24%              cluster-route-3
top        5.4 um straps, floorplan, 32.4 um bumps   VDD 2.41%, VSS 2.11%              cluster-route-3
top        5.4 um straps, sign-off, 36 um bumps      VDD 1.62%, VSS 1.74%              cluster-route-6
=========  ========================================  ================================  ===============

The floorplan-stage analysis put all four partitions at their measured
104.5 mW and read about 15% above sign-off on the grid of cluster-route-2. At
36 um it read VDD above the top's 2.5% share, while 32.4 um bumps (108 per
rail) met it. The sign-off configuration feeds the 36 um pattern, and the
sign-off of the routed top of cluster-route-6, with M7 to M9 at 5.4 um and
the M7 straps over the partitions doubled, reads 1.62% on VDD and 1.74% on
VSS there:
the 36 um pitch stands. Every IR figure rests on the SRAM powers above and is
an estimate.

Clocks
------

=========  ===============  =========  ================================================
Clock      ``func``         ``shift``  Relation
=========  ===============  =========  ================================================
``clk``    up to 1.125 GHz  100 MHz    any phase to ``pclk``
``pclk``   up to 200 MHz    100 MHz    any phase to ``clk``, with a period at least
                                       twice the ``clk`` period
=========  ===============  =========  ================================================

The two clocks may come from unrelated sources. Every crossing inside the
block is synchronized and holds at any phase within these bounds, so the
chip's constraints declare the clocks asynchronous.
The chains of the two clocks are kept apart, so no phase relation is needed in
shift either. ``scan_en`` must be 0 in functional mode.

The block's Liberty views carry its clock insertion delay as one value for
each corner, which does not follow the edge at the clock port. In the block's
timing every input, the clock ports included, is driven by a
BUFx4_ASAP7_75t_R, so the chip must deliver ``clk`` and ``pclk`` with an edge
no slower than that buffer gives at the port.

==================================================  ================  ===============
Figure                                              Value             Run
==================================================  ================  ===============
``clk`` insertion at SS, mean of the registers      461.4 ps          cluster-route-2
``clk`` skew at SS, all registers                   132.6 ps          cluster-route-2
``clk`` insertion, routed, SS / FF                  541.4 / 342.2 ps  cluster-route-5
``pclk`` insertion, routed, SS / FF                 266.4 / 153.8 ps  cluster-route-5
``clk`` / ``pclk`` port transition, SS              70.7 / 99.9 ps    cluster-route-5
``clk`` registers' mean, after the ECO, SS / FF     509.1 / 327.7 ps  cluster-eco-2
``clk`` port registers' mean, SS / FF               498.4 / 346.9 ps  cluster-eco-2
``clk`` skew at SS, all registers, after the ECO    134.4 ps          cluster-eco-2
``pclk`` registers' mean, after the ECO, SS / FF    250.9 / 145.7 ps  cluster-eco-2
``clk`` / ``pclk`` port transition, SS              68.3 / 92.3 ps    cluster-eco-2
==================================================  ================  ===============

The ``clk`` figures of cluster-route-2 come from its clock-tree stage with
placement parasitics. The partitions' clock pins and the SRAMs' are tapped
from the block's own register tree, so the chip's tree ends at the ``clk``
port.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's port
registers, and minimum delays are 0.

===================================  ========  =================  ==================  ======
Ports                                Clock     Input delay, max   Output delay, max   Load
===================================  ========  =================  ==================  ======
``doc_valid``, ``doc_data``          ``clk``   355 ps
``doc_ready``                        ``clk``                      355 ps              4 fF
``res_ready``                        ``clk``   445 ps
``res_valid``, ``res_data``          ``clk``                      445 ps              10 fF
``apb_*`` inputs                     ``pclk``  2.25 ns
``apb_*`` outputs                    ``pclk``                     2.25 ns             4 fF
``scan_en``, ``scan_in[0..22]``      ``clk``   20% of period
``scan_out[0..22]``                  ``clk``                      20% of period       4 fF
``scan_in[23]``                      ``pclk``  20% of period
``scan_out[23]``                     ``pclk``                     20% of period       4 fF
===================================  ========  =================  ==================  ======

The fetch unit and the APB bridge are taken as adjacent to the block and the
merge unit as a quadrant away. ``rst_n`` and ``presetn`` reach only the first
stage of their synchronizers, so each is bounded to 888.9 ps from the port
and has no hold check.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are
asynchronous, active low, and synchronized inside the block by two stages and
one more register. ``presetn`` is also synchronized to ``clk``, and the core
takes a parameter request only after the APB side has left its reset and the
request has since been seen low. At power-up both resets must be low together
for at least three cycles of each clock, and they may be released in either
order. The core then takes no parameter set that software did not apply. Later
either reset may be asserted alone.

===========  ===========  ================================  ==============================================
Reset        Clock        Held low for at least             Clears
===========  ===========  ================================  ==============================================
``rst_n``    ``clk``      3 cycles of a running ``clk``     every ``clk`` register, the partitions
                                                            included, the counters and the applied set
``presetn``  ``pclk``     3 cycles of a running ``pclk``    any request to the core at the third ``pclk``
                                                            edge, and the parameter shadow registers
                                                            three ``pclk`` cycles later
===========  ===========  ================================  ==============================================

The partitions take the registered core reset and need nothing from the chip.
``doc_ready`` and ``apb_pready`` fall one cycle before the logic behind them
enters reset and rise only after it has left it. ``apb_pready`` rises at the
fifth ``pclk`` edge after ``presetn`` rises, three cycles after the two-stage
synchronizer releases and two after the registered reset, once the shadow
registers are cleared.

A core reset loses every document in flight and every result not yet taken.
The document source must be reset with the core and must restart with a
header beat, because the block takes the first beat after reset as a header. A
model load cut by the reset must be sent again. The node and leaf memories are
cleared by neither reset.

An APB reset holds ``apb_pready`` low until it ends, and the core goes on
scoring. What becomes of an apply or a snapshot in progress is given in the
specification, section Resets.

Software sequence
-----------------

After power-up:

#. Hold both resets low together while both clocks run for at least three
   cycles of each, and release them in either order.
#. Write ``IDF[0..7]``, ``K1``, ``B``, ``AVGDL``, ``BM25_THRESHOLD`` and
   ``STAGE_THRESHOLD[0..3]``.
#. Write 1 to ``CTRL.APPLY`` and poll ``CTRL`` until ``APPLY`` reads 0.
   ``doc_ready`` stays low until a set has been applied, so nothing is taken
   on the document port before this step completes.
#. Load the model with model-load packets on the document port, covering the
   node memory and leaf table of every lane of every stage. The memories are
   not initialized at power-up, so the whole model must be loaded.
#. Send documents.

A query change repeats steps 2 and 3 while documents flow. The document port
closes at its first packet boundary until the new set is in use. A model
change is sent as model-load packets between documents, and every document
behind a load is scored with the new model.

After a core reset alone, a shadow set that has not been written since it was
last applied is sent to the core without software. The set that the APB side
sends again is a request in progress. ``APPLY`` and ``STATUS`` bit 3 read 1
until the core has it, and writes to ``CTRL`` and the parameter registers are
refused until then. ``STATUS`` bit 1 shows that the core still waits for a set,
in which case software applies one. The model need not be loaded again unless
a load was cut.

Counters and the model-error bit are read as a snapshot: write 1 to
``CTRL.SNAPSHOT`` (with ``CLEAR_ERROR`` to clear the error bit after it is
captured), poll until ``SNAPSHOT`` reads 0, and read the counter registers and
``STATUS`` bit 2.

Scan
----

=============  ====  =====  ==========================================
Port           Dir   Width  Use
=============  ====  =====  ==========================================
``scan_en``    in    1      1 in shift, 0 in functional mode
``scan_in``    in    24     chain inputs
``scan_out``   out   24     chain outputs
=============  ====  =====  ==========================================

===========  =============================================  ===========================================  ===============
Chains       Contents                                       Length                                       Run
===========  =============================================  ===========================================  ===============
0 to 15      chain c of ``u_forest``\ p is chain 4p+c       833, 833, 833 and 831 in each partition      forest-route-3
16 to 22     ``clk`` flip-flops of the top                  10,859 flip-flops with chain 23, each        cluster-route-2
                                                            chain's length not recorded
23           ``pclk`` flip-flops of the top                 see chains 16 to 22                          cluster-route-2
===========  =============================================  ===========================================  ===============

In shift both clocks run at 100 MHz with ``scan_en`` at 1, every clock gate
passes its clock, and the tester has 20% of the period on each scan port. The
scan flip-flops have an inverting output, so every stage of a chain inverts
the shifted data and the expected output depends on the parity of each
chain's length. The four chains of a partition all invert. The reset
synchronizers are part of the chains. Shift simulation passed through all 24
chains of the routed top (cluster-route-2).

Partition budgets
-----------------

The partitions' port budgets, and the transition and arrival window at their
clock pins, are set and derived in the physical and clocking plan, section
Partition port budgets. They lie inside the block and ask nothing of the
chip.

The clock at each partition pin in release-1.1's routed top (own clock
report, extracted): the pin's late arrival from the clock port, the
partition's reference register (the pin plus 277.8 ps at SS and 176.0 ps at
FF, from its views) against the mean of the top's 284 registers at that
instance's ports, and the pin's transition against the partition's clock
port edge plus 10%, in ps:

=============  ==============  ===============  ==================
Instance       Pin, SS / FF    Offset, SS / FF  Transition, SS / FF
=============  ==============  ===============  ==================
``u_forest0``  269.5 / 164.3   +11.1 / -4.6     21.7 / 14.1
``u_forest1``  262.1 / 162.3   +9.2 / -5.6      21.1 / 13.4
``u_forest2``  236.1 / 154.5   +0.3 / +11.1     21.1 / 13.6
``u_forest3``  220.8 / 145.4   -5.7 / +10.6     20.3 / 12.4
limit                          30 either way    63.9 / 30.7
=============  ==============  ===============  ==================

SRAM views
----------

=====================  ===================  ========================
SRAM                   In each block        Use
=====================  ===================  ========================
fakeram7_256x32        32                   node memories, 8 a partition
fakeram7_128x64        32                   leaf tables, 8 a partition
fakeram_256x128        2                    feature queue
fakeram_256x64         1                    tag table
=====================  ===================  ========================

The kit's fakeram macros have a typical timing view only, so their access,
setup and hold times carry a 10% derate at every corner. Every figure that
rests on them is an estimate: SRAM timing at SS and FF, the power and supply
current above, and every IR figure. They have an abstract view only, so the
GDS holds each SRAM as an empty cell that the chip's memory layout must
replace, 1,072 cells in 16 blocks.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` with a
``SHA256SUMS`` list. The partition's views stand beside the block's, because
the block's netlist and parasitics refer to it as an instance.

=========  ========================================================  ==================================
View       Content                                                   Files in ``rse_cluster/``
=========  ========================================================  ==================================
GDS        layout of the block with the partitions merged            ``rse_cluster.gds``
LEF        abstract with pins, obstructions and power pins           ``rse_cluster.lef``
Liberty    timing model at SS, FF and TT                             ``rse_cluster_WC.lib``,
                                                                     ``rse_cluster_BC.lib``,
                                                                     ``rse_cluster_TC.lib``
netlist    gate-level Verilog of the top                             ``rse_cluster.v``
SPEF       parasitics of the top                                     ``rse_cluster.spef``
SDC        clocks, modes and port budgets, as the timer wrote them   ``rse_cluster.func.sdc``,
                                                                     ``rse_cluster.shift.sdc``
reference  latency of the register that the budgets count from,      ``rse_cluster_WC.reference``,
           from the clock pin, at SS, FF and TT                      ``rse_cluster_BC.reference``,
                                                                     ``rse_cluster_TC.reference``
=========  ========================================================  ==================================

The views of the top come from its ECO stage. ``make handoff`` writes them
from the build's final databases; none is committed. The folder
``flat_timing/`` beside them holds the flat timing reports of that build
(``flat_timing.csv`` and, for each mode and corner, the worst paths inside,
into and out of each instance), and the rule stops when flat timing has not
run. The cluster's Liberty views are written one corner a session from the
functional constraints without a driving cell on the clock ports. Each input
pin of a Liberty view carries a maximum transition: the edge of the
BUFx4_ASAP7_75t_R that the constraints put at the clock port, plus 10%, the
edge with which the block was signed off.

The SDC views of both levels are written by the timer (``write_sdc``) from
the level's final database with its extracted parasitics, one session for
each mode at SS. They hold no procedures, ``source`` or variables, and the
only ``$`` in them belongs to register names in braces. Each input and
output delay counts from the clock arrival at one register clock pin, the
delay's ``-reference_pin``, which stands for the mean clock arrival of that
level's registers. The chip's timer must propagate the clock through the
delivered netlist and SPEF for these references to hold. ``make handoff``
reads each file back alone in ``sta`` with the level's netlist, Liberty and
SPEF, and stops unless the worst setup slack at SS, overall, from the inputs
and to the outputs, is within 0.1 ps of the project's own constraints.

===============  =====  ========  =====================================================
Level            Mode   Clock     Reference pin
===============  =====  ========  =====================================================
``rse_forest``   func   ``clk``   ``u_features/north_features[477]$_DFF_P_/CLK``
``rse_forest``   shift  ``clk``   ``u_features/north_features[477]$_DFF_P_/CLK``
``rse_cluster``  func   ``clk``   ``u_admission/g_order[10].slot[0]$_DFF_P_/CLK``
``rse_cluster``  func   ``pclk``  ``u_apb_regs/counter_copy[45]$_DFF_P_/CLK``
``rse_cluster``  shift  ``clk``   ``u_cascade/score_q[85]$_DFF_P_/CLK``
``rse_cluster``  shift  ``pclk``  ``u_apb_reset/meta_n$_DFF_P_/CLK``
===============  =====  ========  =====================================================

These are the references that ``make handoff`` wrote in release-1.1, each
the register nearest the mean at SS, since each file was written in a session
of SS alone. At FF each lay off that corner's mean, and a port path's check at
FF moves by as much. Measured on release 1.1's final databases, midway
between early and late arrival, in ps:

===============  =====  ========  ==========  ==========
Level            Mode   Clock     SS          FF
===============  =====  ========  ==========  ==========
``rse_forest``   func   ``clk``   0.0         +1.0
``rse_forest``   shift  ``clk``   0.0         +1.0
``rse_cluster``  func   ``clk``   0.0         -5.5
``rse_cluster``  func   ``pclk``  0.0         +1.1
``rse_cluster``  shift  ``clk``   0.0         -1.6
``rse_cluster``  shift  ``pclk``  +0.1        +0.3
===============  =====  ========  ==========  ==========

``make handoff`` now writes each SDC in a session of SS and FF, which takes
the register nearest the mean at both corners. On release 1.1's top that is
``u_bm25/u_divider_even/g_step[6].shifted[5]$_DFF_P_/CLK`` for ``clk`` in
func, +0.5 ps from the SS mean and -2.1 ps from the FF mean.

Hold at the top's inputs
------------------------

The fetch unit must meet the hold of ``doc_valid`` and ``doc_data`` against
the clock at the ``clk`` reference register that the hand-off SDC names, as
the chip's timer propagates it through the delivered netlist and SPEF, with
the minimum input delay of 0 that the SDC gives. The result port's
``res_ready`` is held to the same register, and the APB inputs to the
``pclk`` one. The top repairs the hold of these inputs 5 ps beyond that, at
its ECO stage and against the register nearest its routed mean at SS and FF.
So sign-off's reading, which counts from the register nearest the FF mean of
the top's registers, and flat timing's, which counts from the register
nearest the mean of both levels' registers, pass as well. In release 1.1
those two readings differed by 1.3 ps at ``doc_data[88]`` (see the plan,
Port budgets).

What is signed off
------------------

Only a ``SIGNOFF PASS`` of the sign-off command counts as signed off.

======================  ===========================================================  ===============
Item                    Result                                                       Run
======================  ===========================================================  ===============
``rse_forest``          ``SIGNOFF PASS``, 29 checks                                  release-1.3
``rse_cluster``         ``SIGNOFF PASS`` on the flavour stage's database, 30 checks  release-1.3
flat timing             met inside every instance, on every boundary path and at     release-1.3
                        the top's own endpoints (setup +10.3 ps, hold +4.3 ps)
partition budgets       pass at every instance, least margin +24.8 ps (``scan_in``   release-1.3
                        at ``u_forest1``)
partition output loads  at most 5.56 fF against 8 fF (``make cluster-loads``)         release-1.3
own clock report        pass at SS and FF (partitions -25.9 to +11.6 ps from the     release-1.3
                        top's port registers against 30 ps)
scan shift, 24 chains   pass                                                         release-1.3
SLVT share              pass, 17.9% of the top and 10.0% of the cluster              release-1.3
======================  ===========================================================  ===============

These are the results of release 1.3 (commit 1b4c120). Both levels give
``SIGNOFF PASS`` with the release bars and every own check passes. The
sign-off judges each level as given and does not judge flat timing or
whether the budgets of the two levels match; the project's own flat timing,
budget check and clock report cover those. Release 1.2 (commit a1286b6)
gave ``SIGNOFF PASS`` at both levels with the partition budget check
failing at four figures. Release 1.1 is commit 80f4ba4: ``make signoff``
from a clean checkout rebuilt both levels, both give SIGNOFF PASS with the
release bars, and every own check but flat timing's hold at 13 input paths
passes (release-1.1 in the run records); it carries the defects D1 to D4.
Release 1.0 is commit 64d79c6 (release-1.0).

These limits hold even after sign-off:

* The SRAMs are timed from a typical view with a 10% derate at every corner,
  not from characterized SS and FF views.
* IR drop is checked statically, with the SRAM powers of the typical views.
* The partition budgets and the clock limits at the partition pins hold for
  the block's floorplan as built.
