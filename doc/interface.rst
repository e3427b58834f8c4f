Rigadoon-RSE interface
======================

This page gives what is seen at the ports and registers of ``rse_cluster`` and
``rse_forest``, and the outcome wherever two requests meet on one address or
resource. The formats of packets, node words and results are in the
specification.

Cluster ports
-------------

================  ====  =====  ======  ==============================================
Port              Dir   Width  Clock   Meaning
================  ====  =====  ======  ==============================================
``clk``           in    1              core clock
``rst_n``         in    1      async   core reset, active low
``pclk``          in    1              APB clock, asynchronous to ``clk``
``presetn``       in    1      async   APB reset, active low
``doc_valid``     in    1      clk     a beat is offered
``doc_ready``     out   1      clk     the beat is taken when both are 1
``doc_data``      in    256    clk     packet beat
``res_valid``     out   1      clk     a result is offered
``res_ready``     in    1      clk     the result is taken when both are 1
``res_data``      out   64     clk     document ID (63:32), running score (31:0)
``apb_psel``      in    1      pclk    APB select
``apb_penable``   in    1      pclk    APB access phase
``apb_pwrite``    in    1      pclk    1 for a write
``apb_paddr``     in    12     pclk    byte address
``apb_pwdata``    in    32     pclk    write data
``apb_prdata``    out   32     pclk    read data
``apb_pready``    out   1      pclk    transfer completes
``apb_pslverr``   out   1      pclk    transfer refused
``scan_en``       in    1              scan shift enable
``scan_in``       in    24             chain inputs
``scan_out``      out   24             chain outputs
================  ====  =====  ======  ==============================================

Every functional input and output is registered at the boundary. Chains 0 to
15 are those of the partitions (chain 4p+c is chain c of ``u_forest``\ p), chains
16 to 22 hold ``clk`` flip-flops of the top and chain 23 its ``pclk``
flip-flops. The RTL ties the scan outputs of the top's own chains to 0, and
the flow stitches them.

Partition ports
---------------

================  ====  =====  ==============================================
Port              Dir   Width  Meaning
================  ====  =====  ==============================================
``clk``           in    1      core clock
``rst_n``         in    1      registered synchronous reset, active low
``feat_valid``    in    1      a beat of ``feat_data`` is present
``feat_load``     in    1      the beat is a model write
``feat_data``     in    256    feature beat or model write
``feat_credit``   out   1      one-cycle pulse when the loading buffer is freed
``score_valid``   out   1      one-cycle pulse, once per document
``score_data``    out   24     signed stage score
``model_error``   out   1      with ``score_valid``: a tree of the document
                               ended with a model error
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      chain inputs
``scan_out``      out   4      chain outputs
================  ====  =====  ==============================================

Every functional port is registered inside the partition. ``score_valid``
has no ready, and the top takes every score.

Document port
-------------

A beat is taken in a cycle in which ``doc_valid`` and ``doc_ready`` are both 1.
The source may hold ``doc_valid`` low between any two beats. ``doc_ready`` is low
while the core reset is in progress, while no queue slot is free at a document
header, while the beat FIFO is full, while a model load waits for the core to
empty or writes its words, and while the core has no applied parameter set. An
apply request lowers ``doc_ready`` at the first packet boundary at the port and
keeps it low until the core has the new set.

Result port
-----------

``res_data`` is stable while ``res_valid`` is 1 and ``res_ready`` is 0. A
result is offered until it is taken. Results are offered in the order in which
their documents arrived. While the result FIFO is full, documents wait before
stage 3 and the rest of the cascade fills behind them.

APB registers
-------------

The slave adds no wait states, and ``apb_pready`` is 1 except during an APB
reset. A transfer completes in any cycle with ``apb_psel``, ``apb_penable`` and
``apb_pready`` all 1, whether or not its setup phase was seen. A refused
transfer has ``apb_pslverr`` 1, changes nothing, and reads 0. Read data and
``apb_pslverr`` are decoded from the address that the bus holds in the cycle
before the access phase, which APB keeps stable from the setup phase on.

============  ===================  ======  ====  ==================================================
Address       Name                 Access  Bits  Meaning
============  ===================  ======  ====  ==================================================
0x000         ``CTRL``             RW      3     bit 0 ``APPLY``, bit 1 ``SNAPSHOT``,
                                                 bit 2 ``CLEAR_ERROR``
0x004         ``STATUS``           RO      4     bit 0 set changed since the last apply (clears
                                                 when an apply is done),
                                                 bit 1 core waits for a set (follows the core
                                                 up to three ``pclk`` cycles late),
                                                 bit 2 model error (last snapshot),
                                                 bit 3 a request is in progress
0x008         ``ID``               RO      32    0x52534501
0x010-0x02C   ``IDF[0..7]``        RW      16    IDF of term i at 0x010 + 4i
0x030         ``K1``               RW      12    k1 x 256
0x034         ``B``                RW      8     b x 256
0x038         ``AVGDL``            RW      16    average document length
0x03C         ``BM25_THRESHOLD``   RW      24    query threshold
0x040-0x04C   ``STAGE_THRESHOLD``  RW      32    signed threshold of stage p at 0x040 + 4p
0x080         ``DOCS_IN``          RO      32    documents accepted
0x084         ``DOCS_BM25_DROP``   RO      32    documents dropped by BM25
0x088-0x094   ``DOCS_STAGE_DROP``  RO      32    documents dropped at stage p, at 0x088 + 4p
0x098         ``RESULTS_OUT``      RO      32    results taken at the result port
0x09C         ``MODEL_LOADS``      RO      32    model-load packets accepted
0x0A0         ``BEAT_FIFO_PEAK``   RO      5     highest occupancy of the beat FIFO
                                                 since the core reset
============  ===================  ======  ====  ==================================================

Writing 1 to ``APPLY`` requests that the shadow set be applied, and writing 1
to ``SNAPSHOT`` requests a counter snapshot. ``APPLY`` and ``SNAPSHOT`` read 1
until their request is done. A write that sets both takes the snapshot first,
and both bits read 1 until the apply is done. ``CLEAR_ERROR`` acts only with
``SNAPSHOT``, and clears the model-error bit in the core after it is captured.
``CLEAR_ERROR`` reads 1 while a snapshot that clears is in progress, and 0
otherwise. A write to ``CTRL`` that sets neither ``APPLY`` nor ``SNAPSHOT`` is
taken and does nothing.

A snapshot takes every counter, ``BEAT_FIFO_PEAK`` and the model-error bit in
one ``clk`` cycle between the ``SNAPSHOT`` write and ``SNAPSHOT`` reading 0.
The counter registers, ``BEAT_FIFO_PEAK`` and ``STATUS`` bit 2 return the
values of the last completed snapshot. Counters count in the core clock, wrap
at 2^32, and are cleared by a core reset. ``DOCS_IN`` and ``MODEL_LOADS`` count
a packet when its header is processed. The model-error bit is set by
``model_error`` of any stage and by a load to a lane of ``LANES`` or above, and
is cleared by a snapshot with ``CLEAR_ERROR`` or by a core reset.

Unused addresses, writes to read-only registers, and writes to ``CTRL`` or to a
parameter register while a request is in progress are refused. Unaligned
addresses are unused.

After an APB reset every register except ``ID`` and ``STATUS`` reads 0.
``STATUS`` bit 0 reads 1, and bit 1 follows the core. ``apb_pready`` rises at
the fifth ``pclk`` edge after ``presetn`` rises, which is three cycles after the
two-stage reset synchronizer releases and two after the registered reset, once
the shadow registers are cleared.

Where requests meet
-------------------

==================================  ============================================================
Case                                Outcome
==================================  ============================================================
Feature-queue read and write in     The read wins. A waiting beat is written in the next cycle
one cycle                           that no read takes.
Dispatch of a slot whose beats      Never happens: a slot is dispatched only after its third
are still in the beat FIFO          beat is written.
Model-load header behind            The load waits until every earlier document has left the
documents                           document input, BM25, the queue and the cascade.
Document behind a model load        It is taken after the last payload word is written, and is
                                    scored with the new model.
Apply while documents flow          The port closes at its first packet boundary. Documents that
                                    it has taken are scored with the old set, and the core then
                                    takes the new set and reopens the port.
Snapshot during an apply            Refused while the apply is in progress.
APB write to a parameter during     Refused. The set in flight is the one that was applied.
an apply
Two stage scores in one cycle       Both are taken. The cascade serves stages in order 0 to 3.
Core reset in mid-packet            The packet is lost. The source restarts with a header.
Core reset during an apply          The core takes the set after the reset.
APB reset during an apply           The request is withdrawn. The outcome depends on whether the
                                    core has copied the set (see the specification, Resets).
APB access in the first cycle       Waits with ``apb_pready`` low until the fifth ``pclk`` edge
after ``presetn`` rises             after ``presetn`` rises, then completes normally.
Document in the first cycle after   Accepted once ``doc_ready`` is 1, which needs an applied set.
``rst_n`` rises
==================================  ============================================================
