Rigadoon-RSE integration notes
==============================

Rigadoon-RSE is delivered as one hard block, ``rse_cluster``, of about
279 x 343 um. It takes candidate documents on a 256-bit valid/ready port from
the fetch unit, gives ranked results on a 64-bit valid/ready port to the merge
unit, and is programmed over APB. Inside it the four cascade stages are
placed instances of the hardened partition ``rse_forest``, which the chip never
sees on its own. The ports and registers are listed in the interface document
and the packet formats in the specification.

Clocks
------

=========  ===========  ========================  ===========================
Clock      ``func``     ``shift``                 Relation
=========  ===========  ========================  ===========================
``clk``    1.125 GHz    100 MHz                   none to ``pclk``
``pclk``   200 MHz      100 MHz                   none to ``clk``
=========  ===========  ========================  ===========================

The two clocks may come from unrelated sources. Every crossing inside the
block is synchronized, so the chip's constraints declare them asynchronous.
The chains of the two clocks are kept apart, so no phase relation is needed in
shift either. ``scan_en`` must be 0 in functional mode.

The document and result ports are timed on ``clk`` and the APB port on
``pclk``. Their external budgets are 355 ps on the document port, 445 ps on the
result port and 2.25 ns on APB, for inputs and outputs alike, counted from the
mean clock arrival at the block's port registers. The block's clock insertion
delay is carried in its Liberty model.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are
asynchronous, active low, and synchronized inside the block. Each must be held
low for at least three cycles of its own clock while that clock runs. Either
may be asserted alone.

A core reset loses every document in flight and every result not yet taken.
The document source must be reset with the core and must restart with a
header beat, because the block takes the first beat after reset as a header. A
model load cut by the reset must be sent again. The node and leaf memories are
cleared by neither reset.

An APB reset clears the parameter shadow registers and holds ``apb_pready``
low until it ends. The core keeps the parameter set it has and goes on
scoring.

Software sequence
-----------------

After power-up:

#. Assert both resets, run both clocks for at least three cycles, and
   release the resets.
#. Write ``IDF[0..7]``, ``K1``, ``B``, ``AVGDL``, ``BM25_THRESHOLD`` and
   ``STAGE_THRESHOLD[0..3]``.
#. Write 1 to ``CTRL.APPLY`` and poll ``CTRL`` until ``APPLY`` reads 0.
   ``doc_ready`` stays low until a set has been applied, so nothing is taken
   on the document port before this step completes.
#. Load the model with model-load packets on the document port, covering the
   node memory and leaf table of every lane of every stage. The memories are
   not initialized at power-up, so the whole model must be loaded.
#. Send documents.

A query change repeats steps 2 and 3 while documents flow. The document input
pauses at the next packet boundary until the new set is in use. A model
change is sent as model-load packets between documents, and every document
behind a load is scored with the new model.

After a core reset alone, a shadow set that has not been written since it was
last applied is sent to the core without software. ``STATUS`` bit 1 shows that
the core still waits for a set, in which case software applies one. The model
need not be loaded again unless a load was cut.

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

===========  =============================================
Chains       Contents
===========  =============================================
0 to 15      chain c of ``u_forest``\ p is chain 4p+c
16 to 22     ``clk`` flip-flops of the top
23           ``pclk`` flip-flops of the top
===========  =============================================

Both clocks shift at 100 MHz with ``scan_en`` at 1, and every clock gate
passes its clock during shift. The scan flip-flops have an inverting output,
so every stage of a chain inverts the shifted data and the expected output
depends on the parity of each chain's length, which is known after scan
insertion. The reset synchronizers are part of the chains.

Power
-----

The block has one supply rail and one ground rail. Signals are routed up to
M7, and M8 and M9 carry the block's power mesh over its whole area. Power
enters through bumps placed on the M9 straps, with the feed points spread over
each bump's pad. The pitch of the bumps of each rail must be about 36 um or
less. That figure is an estimate
from the SRAM current density over the partitions' SRAM bands, and the IR run
at the floorplan stage fixes it.

The static IR-drop limit is 3% per rail from the bumps to the cells, of which
2.5% is allowed at the top and 0.5% inside each partition. The SRAM powers
used for the analysis are planning values (3 mW per fakeram7_256x32 and
fakeram7_128x64, 4 mW per fakeram_256x64 and 5 mW per fakeram_256x128,
206 mW in all).

Hand-off views
--------------

The Makefile builds the following views of ``rse_cluster``. The flow reports
the path of each view when it builds it.

==============  ====================================================  =====================
View            Content                                               Path
==============  ====================================================  =====================
GDS             layout of the block with the partitions merged        reported by the flow
LEF             abstract with pins, obstructions and power straps     reported by the flow
Liberty         timing model, one per corner (SS, FF)                 reported by the flow
netlist         gate-level Verilog of the top and the partition       reported by the flow
SPEF            parasitics of the top and the partition, per corner   reported by the flow
SDC             clocks, modes and port budgets of the block           reported by the flow
==============  ====================================================  =====================

The kit's fakeram macros have an abstract view only, so the GDS holds each
SRAM as an empty cell that the chip's memory layout must replace.

Limits of sign-off
------------------

Sign-off results for both levels are recorded in ``runs/`` and in the README.
Until those records show a passing sign-off of both levels and flat timing,
the block is not signed off and the views above are for floorplanning and
early timing only.

The following limits hold even after sign-off:

* The SRAMs are timed from a typical view with a 10% derate at every corner,
  not from characterized SS and FF views.
* IR drop is checked statically with the planning SRAM powers above.
* The partition's port budgets are derived from the first placed top and
  revised once from flat timing. A change of the top floorplan calls for a
  new derivation.
