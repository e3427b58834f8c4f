Rigadoon-RSE specification
==========================

Rigadoon-RSE is the document scoring cluster of a search ranking accelerator.
One cluster serves one query stream, and a chip carries sixteen of them.
Candidate documents arrive on a 256-bit valid/ready port, are scored by BM25,
and the documents that pass the query threshold are ranked by a cascade of four
tree-ensemble stages. Every stage is one instance of a single hardened
partition. A document that survives all four stages leaves on a 64-bit result
port with its document ID and running score. The model is loaded over the
document port and the query parameters are written over APB.

The design is built in ASAP7 for a core clock of 1.125 GHz (888.9 ps) at the
slow corner.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - top
     - ``rse_cluster``
     - 1
     - 2 x fakeram_256x128, 1 x fakeram_256x64
   * - partition
     - ``rse_forest``
     - ``u_forest0`` to ``u_forest3``
     - ``LANES`` x fakeram7_256x32, ``LANES`` x fakeram7_128x64

The partition parameter ``LANES`` sets the number of tree-walking lanes (6 to
12). Its default is set in the package ``rse_forest_pkg``, which the partition
and the top's model loader both read. The partition is instantiated without
parameter overrides, so the default is the built value, and any value from 6 to
12 is built by changing the default alone. At eight lanes, the default, the
cluster holds 67 SRAMs.

Units of the top:

================  ==============================================================
Unit              Function
================  ==============================================================
document input    Frames packets on the document port and holds the beat FIFO
                  in front of the feature queue.
BM25              Scores one candidate every 4 cycles and drops candidates
                  below the query threshold.
feature queue     Two fakeram_256x128 side by side, one 256 x 256-bit
                  single-port memory of 85 three-word slots.
tag table         fakeram_256x64, one word per slot (document ID, BM25 score).
cascade control   Dispatches documents in order through the four stages, keeps
                  the running score and applies the stage thresholds.
result output     Result FIFO and the 64-bit result port.
model loader      Turns model-load packets into model writes on the feature bus.
APB registers     Shadow parameter set, control and status, counter snapshots.
================  ==============================================================

Units of the partition: the loading and active feature buffers, ``LANES``
lanes, the reduce tree, and model write.

Clocks, resets and modes
------------------------

=========  =========  =======================================  ========================
Clock      Port       Functional (``func``)                    Scan shift (``shift``)
=========  =========  =======================================  ========================
``clk``    ``clk``    up to 1.125 GHz (888.9 ps)               100 MHz (10 ns)
``pclk``   ``pclk``   up to 200 MHz (5 ns), any phase to       100 MHz (10 ns)
                      ``clk``, with a period at least twice
                      the ``clk`` period
=========  =========  =======================================  ========================

Every crossing between the two clocks holds within these bounds. The ratio
matters after an APB reset, because the withdrawn request must stop the core
from copying the set before the shadow registers start to clear, and a stale
acknowledge must have fallen before the APB side's acknowledge synchronizer
leaves its reset.

``rst_n`` (core) and ``presetn`` (APB) are asynchronous active-low inputs. Each
must be held low for at least three cycles of a running clock. Each passes a
two-stage synchronizer in its own domain and is registered once more before it
fans out. ``presetn`` also passes a synchronizer of the same kind in the
``clk`` domain, so that the core can tell when the APB side has left its reset.
Every flip-flop has a synchronous reset. Each partition receives
the registered core reset on its ``rst_n`` port from a copy of that register
of its own, which releases in the same cycle.

``doc_ready`` and ``apb_pready`` are gated by the synchronizer output, one cycle
ahead of the registered reset, so neither port accepts a transfer while the
logic behind it is in reset.

Full scan uses SDFHx1 flip-flops, and clock gates are ICGx1 cells whose test
enable is ``scan_en``. In ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz. Chains of ``clk`` and ``pclk`` flip-flops are kept apart.

Packets on the document port
----------------------------

A packet is a header beat followed by payload beats. The first beat accepted
after a core reset, and the first beat after a packet ends, is a header. Bit 0
of a header gives the kind: 0 for a document, 1 for a model load. Unused header
bits are ignored.

Document header:

=========  ======================================================
Bits       Field
=========  ======================================================
0          kind = 0
47:16      document ID
63:48      document length in terms (``len``)
127:64     term frequency ``tf[i]`` of query term i in bits
           64+8i+7 : 64+8i, for i = 0 to 7
=========  ======================================================

A document header is followed by exactly three feature beats. Beat k (0 to 2)
holds features 32k to 32k+31, feature f in bits 8(f mod 32)+7 : 8(f mod 32).
Features are unsigned 8-bit values.

Model-load header:

=========  ======================================================
Bits       Field
=========  ======================================================
0          kind = 1
9:8        stage (0 to 3)
19:16      lane (0 to 15)
24         memory: 0 node memory, 1 leaf table
39:32      start address
55:48      payload beat count ``n`` (0 to 255)
=========  ======================================================

A node-memory load carries eight 32-bit node words per payload beat. Word i
(bits 32i+31 : 32i) of payload beat j is written at address
(start + 8j + i) mod 256. A leaf-table load carries four 64-bit words per beat.
Word i (bits 64i+63 : 64i) of beat j is written at address
(start + 4j + i) mod 128. A load that names a lane of ``LANES`` or above is
consumed and discarded, and sets the model-error bit.

BM25
----

The BM25 unit computes, for one document,

    score = sum over i of IDF(i) x tf(i) x (k1 + 1) / (tf(i) + k1 x (1 - b + b x len / avgdl))

in the fixed-point form below. All quantities are unsigned integers and every
division truncates. The parameters come from the applied set (see APB
registers): ``IDF[i]`` (16 bits, value IDF x 256), ``K1`` (12 bits, k1 x 256),
``B`` (8 bits, b x 256), ``AVGDL`` (16 bits; 0 is taken as 1) and
``BM25_THRESHOLD`` (24 bits).

Per parameter set, computed when the set is applied:

    C0 = (K1 x (256 - B)) >> 8
    C1 = min((K1 x B x 256) / AVGDL, 2^24 - 1)

Per document:

    K = min(C0 + ((C1 x len) >> 16), 2^20 - 1)

Per term i, with T = tf(i):

    num = T x (K1 + 256)
    den = (T << 8) + K
    Q   = 0 if den = 0, else (num << 8) / den        (13 bits)
    term(i) = (IDF[i] x Q) >> 8                     (21 bits)

The BM25 score is the 24-bit sum of the eight terms, which cannot overflow. A
document passes when score >= ``BM25_THRESHOLD``; otherwise it is dropped and
gives no result. The unit accepts one document every 4 cycles and computes two
term quotients per cycle.

Tree ensemble
-------------

Each partition holds ``LANES`` lanes and each lane walks four trees from its
node memory (256 x 32 bits) and reads leaf values from its leaf table
(128 x 64 bits). Trees use the one-word pre-order format of "An Efficient
FPGA-based Accelerator for Deep Forest" (section on the node computing unit):
the left child is the next word and the word holds the right child's address.

Node word:

=========  ======================================================
Bits       Field
=========  ======================================================
31         leaf flag (1 for a leaf)
30:24      feature index (internal node)
23:16      threshold (internal node)
15:8       right child address (internal node)
8:0        leaf pointer (leaf)
=========  ======================================================

Fields that do not belong to the word's kind are ignored.

The leaf pointer selects word ptr[8:2] of the leaf table and 16-bit entry
ptr[1:0] of that word (bits 16e+15 : 16e). Leaf values are signed.

Tree t (0 to 3) has its root at address 64t. A walk reads at most six words.
At an internal node with feature index at most 95, the walk goes to
address + 1 (mod 256) when feature <= threshold, and to the right child
otherwise. The tree ends at the first leaf, with that leaf's value. It ends
with the value 0 and a model error when the sixth word read is not a leaf, or
when an internal node's feature index is above 95. A tree therefore reads at
most six node words, whatever the memories hold.

A lane walks its four trees back to back, starting the next tree in the step
after a leaf, and its lane sum is the sum of the four values. The stage score
is the sum of all lane sums, a 24-bit signed value.

Node step
---------

A step takes exactly two cycles. In cycle A the node memory gives the word that
was addressed at the start of the step, the feature index selects one of 96
bytes of the active buffer, and the selected byte, threshold, right child, leaf
flag and leaf pointer are registered. In cycle B the byte is compared with the
threshold and the next address (address + 1, the right child, or the next
tree's root) is presented to the node memory. A depth-6 tree takes six steps,
so four trees take 48 cycles. The leaf read and the lane sum run beside the
next tree's walk and add no cycles.

Partition operation
-------------------

The partition takes a document's three feature beats into its loading buffer.
They have the layout of the document port's feature beats and may have idle
cycles between them. When the lanes are free, the loading buffer is copied into
the active buffer, ``feat_credit`` pulses for one cycle, and all lanes start.
When every lane has finished, the lane sums are reduced and ``score_valid``
pulses for one cycle with ``score_data``. ``model_error`` is valid with
``score_valid`` and is 1 when any tree of that document ended with a model
error. Scores leave in the order
in which documents arrived.

A beat with ``feat_load`` set is a model write, applied in the cycle after it
arrives:

=========  ======================================================
Bits       Field
=========  ======================================================
63:0       write data (a node word uses bits 31:0)
71:64      address (the leaf table uses bits 70:64)
72         memory: 0 node memory, 1 leaf table
83:80      lane; a lane of ``LANES`` or above writes nothing
=========  ======================================================

Model writes are sent only while the partition is idle, that is, from the cycle
after ``score_valid`` of the last document that it took.

Cascade
-------

Documents that pass BM25 are dispatched to stage 0 in arrival order. The top
holds one credit for each stage, 1 after reset, and sends a document's three
feature beats to a stage only while holding its credit. ``feat_credit`` returns
it. When stage p gives its score, the top adds it to the document's running
score (the BM25 score, zero-extended, plus the stage scores so far, in 32-bit
signed arithmetic) and drops the document when the running score is below
``STAGE_THRESHOLD[p]`` (signed). A document that passes stage 3 enters the
result FIFO. The result FIFO holds four documents, counted from their dispatch
to stage 3, and the result port's register holds one more result. The top
dispatches a document to stage 3 only while the result FIFO has a free entry
for it. Results leave in arrival order.

A result is 64 bits: the document ID in bits 63:32 and the running score in
bits 31:0.

Hand-off: from ``score_valid`` of stage p to the first ``feat_valid`` of the
same document at stage p+1 takes at most 8 cycles when stage p+1 holds its
credit and no other read of the feature queue is waiting.

Feature queue
-------------

The feature queue is one 256 x 256-bit single-port memory of 85 slots of three
words. A slot is taken from a free list when a document header is accepted and
freed when the document is dropped or its result enters the result FIFO. The
features are written as they arrive, before BM25 has decided, through a beat
FIFO in front of the queue. Reads for dispatches take priority, and writes take
every cycle that no read takes. A document is never dispatched before its three
beats are written. ``doc_ready`` is low while no slot is free.

Parameter sets and model loads
------------------------------

Query parameters are written to ``pclk`` shadow registers and take effect only
when software sets the apply bit. The set then crosses to the core in one
request/acknowledge handshake. The document input counts the beats of each
packet as the port accepts them, and on an apply request it lowers
``doc_ready`` at the first packet boundary at the port. Every header that the
port has already accepted is framed and drained under the old set. When the
document input (its input buffer included), BM25, the feature queue and the
cascade are empty, the core copies the set, computes C0 and C1, acknowledges,
and opens the port again. Documents in the result FIFO do not hold the apply
back.

Documents accepted before the ``APPLY`` write completes use the old set, and
documents accepted after ``APPLY`` reads 0 use the new one. Between the two,
the cut falls at one packet boundary.

A model-load header waits in the document input until every earlier document
has left the document input, BM25, the feature queue and the cascade, so every
document that arrived before the load is scored with the old model and every
document after it with the new one.

The core needs an applied set after its reset. ``doc_ready`` stays low until a
set has been applied.

Resets
------

At power-up both resets must be low together for at least three cycles of
each clock, and they may be released in either order. The core takes a
parameter request only after the APB side has left its reset and the request
has since been seen low, so after power-up it takes no set that software did
not apply.

A core reset alone (``rst_n``) reaches the logic within four ``clk`` cycles of
``rst_n`` falling. A result taken before then is not lost, and ``res_valid`` is
0 from then on. The reset clears every ``clk`` register: the document input,
BM25, the queue and its free list, the cascade, the result FIFO, the
partitions, the counters, the model-error bit and the applied set. Documents in
flight and results not yet taken are lost. The document source must be reset
alike and restart at a packet boundary. A model load cut by the reset must be
sent again. The memories keep their contents, and the shadow set is kept. If
the shadow set has not been written since it was last applied, the APB side
sends it again without software. The set sent again is a request in progress.
``APPLY`` and ``STATUS`` bit 3 read 1 until the core has it, and writes to
``CTRL`` and the parameter registers are refused until then. Otherwise
``doc_ready`` stays low until software applies a set.

An APB reset alone (``presetn``) withdraws any request to the core at the third
``pclk`` edge after ``presetn`` falls. Three ``pclk`` cycles later it clears the
shadow registers and marks them as changed. ``apb_pready`` is low until the
reset has passed. The core goes on scoring. An apply withdrawn before the core
copied its set is abandoned, and the core keeps its old set. An apply withdrawn
after the core copied its set is completed and the core uses the new set, but
gives no acknowledge, so the apply cannot complete a later request. A snapshot withdrawn before it is acknowledged is
lost, even if the core took it. With ``CLEAR_ERROR``, the core's model-error bit
may already have been cleared.
