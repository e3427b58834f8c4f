forest-eco-2: the incremental ECO stage on the routed partition (failed)
========================================================================

``make forest-eco`` (8 threads) ran the reworked ECO stage
(flow/common/eco.tcl) on the final database of forest-route-4. The stage
now keeps every cell whose footprint does not change locked through
legalization, routes again only the nets whose pins changed or whose cells
were placed anew, and adds the nets whose kept wire was cut at a router
tile edge over a pin, which stopped earlier attempts with DRT-1231 (see
forest-eco-1). The cut-wire rule and the count lines are new; the 1 um
neighbourhood of forest-eco-1 is gone.

::

    worst slack max -12.38
    worst slack min 3.78
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 23 hold buffers.
    worst slack max 16.56
    worst slack min 10.01
    [INFO FLW-0881] ECO cells added: 27 (0 removed)
    [INFO FLW-0881] ECO cells resized: 3 (3 to another footprint)
    [INFO FLW-0881] ECO cells moved: 0
    [INFO FLW-0882] ECO nets rerouted: 76 (10 for a wire cut over a pin, 0 others)
    [INFO DRT-0199]   Number of violations = 450.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0882] ECO router: 1691 s in 1 run(s), 0 markers
    [ERROR FLW-0883] the ECO left unrouted nets

=============================  ======================  ======================
Figure                         forest-eco-1 (second)   forest-eco-2
=============================  ======================  ======================
cells added, resized, moved    13, 13, 21              27, 3, 0
nets routed again              643                     76
router restarts on DRT-1231    stopped on the second   none
router markers at the end      195 (stopped)           0
router time                    not finished            1,691 s
result                         no database             FLW-0883, no database
=============================  ======================  ======================

The selection of cells and nets is now incremental, and no router restart
was needed. Two faults stay open. The detailed router still works over the
whole die in every iteration (10 min for the first, against 54 min for the
partition's whole route), so the stage's time is not bounded by the size of
the change. And after a clean route, OpenROAD's ``design_is_routed`` found
nets without a complete route, which the stage did not name. The stage now
lists the nets left without a wire and writes ``7_eco_open.odb`` before it
stops, for the next run to read.

The ECO's own extraction read -12.4 ps setup and 24 hold endpoints below the
margin on a database that sign-off passes at +20.4 ps and +3.8 ps, so the
stage repairs against a view more pessimistic than sign-off's. This was not
looked into further.

Second run
----------

The same stage, with the open nets named, was run again on the same database
and repeated the first run's counts (2,017 s of routing, 0 markers):

::

    [INFO FLW-0882] ECO nets rerouted: 76 (10 for a wire cut over a pin, 0 others)
    [INFO FLW-0882] ECO router: 2017 s in 1 run(s), 0 markers
    [ERROR FLW-0883] the ECO left unrouted nets, 10 without a wire: net5703 u_model_write/net5704 ...

The ten open nets carry the names that repair gives to the nets it creates
(``netNNNN``), so they are nets of the new hold buffers, made before the
incremental global route started. Their count equals that of the nets added
for a cut wire, but the names show that they are not those nets. Read back from
``7_eco_open.odb``, each is the output net of a new hold buffer (for example
``net5703`` from ``hold5706/Y`` to a scan flop's SI, ``u_model_write/net5704``
from ``hold5707/Y`` to an older hold buffer), with no global-route guide and
no wire. The buffer's input side, whose net existed before, was routed. So
the incremental global route gave no guide to nets created before it
started, and the stage has to route those nets in a global route of their
own or create the hold buffers after the incremental route has started.
