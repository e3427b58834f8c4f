cluster-cts-2: the next top build to global route (stopped there)
=================================================================

``make cluster-grt CLUSTER_THREADS=8`` (variant ``base``) from commit
21f0454, on the partition views of forest-route-4. It carries the one reset
register per partition (0b89b74), the registered model-loader outputs
(914b8b8), the scan-reorder fixes (55958ff, 21f0454) and the doubled M7 over
the partitions.

The first clock-tree run, at 0b89b74, stopped with
``[ERROR FLW-0839] chain 23 does not end at scan_out[23]``: the walk back
from the port stopped below a buffer shared with logic and left the tail on
that buffer's output net. With 21f0454 the stage stitched every chain:

::

    [INFO FLW-0842] chain 23: scan path taken off the shared buffer wire10255
    [INFO FLW-0841] 7166 scan inputs reconnected

``signoff run signoff/rse_cluster.toml --only equiv -D variant=base -D
stage=4_cts`` then failed only because nothing fails under the pending row
``rse_cluster:equiv`` any more (6 of 7 items passed, compared with
``scan_en`` = 0). The scan-reorder fault of cluster-route-5 is gone at the
clock-tree stage.

=====================================  ===============  ===============
Figure (SS unless named)               cluster-route-5  cluster-cts-2
=====================================  ===============  ===============
clock tree: setup                      +8.4 ps          -43.0 ps
clock tree: hold SS / FF               not kept         +10.1 / +6.2 ps
global route: overflow                 0                0
global route: setup, SS                -6.3 ps          -73.3 ps
global route: hold, SS / FF            +19.4 / +9.7     +13.6 / +9.9
=====================================  ===============  ===============

The stage stopped at its own limit (``FAIL: setup WC -73.3 ps below
-25.0``), so no detailed route was started. The five worst paths after the
clock tree run from ``u_param_sync/k1[2]`` and ``k1[3]`` to
``u_bm25/numerator[0][18..41]`` (-43.0 to -12.0 ps), and global-route repair
worked on ``u_bm25/numerator[0][40]`` at -71.9 ps for its last iterations.
That class did not limit cluster-route-5. The path's stages and the placement
of ``u_param_sync`` against ``u_bm25`` were not read in this session, so the
cause is still open.
