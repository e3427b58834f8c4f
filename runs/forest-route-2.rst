forest-route-2: partition with chains in clock order and SRAM taps near 50 ps
=============================================================================

The partition was rebuilt to GDS and its abstract from commit 8ebe3b0 with
``make forest-final forest-abstract`` (8 threads) and judged by
``signoff run signoff/rse_forest.toml -j 6 --record``. The flow changes came
from the diagnosis of forest-route-1, where 4,718 hold buffers (the old stage
report counted 4,384) took the partition to 30,344 cells.

Cause and fix
-------------

A census of the hold buffers of forest-route-1 by the pin at the end of each
chain gave 2,986 on SDFHx1 SI pins, 1,067 on the inverters between the
feature shift registers, 765 on D pins and 680 on input port buffers. Most SI
buffers sat between two gated branches (south to north feature registers,
beats to features), whose means differ by 5 to 15 ps at FF, where an SDFHx1's
clock-to-output is only 26 to 31 ps. Ordering chains gated first would not
have helped, so each chain is now walked after the tree leaf net by leaf net,
from the latest arrival to the earliest.

The SRAM taps get a second buffer beside the SRAM clock pin, so that the pin's
25 fF at the end of a wire of up to 80 um no longer sets the tap delay, and a
delay buffer where the gap is 15 ps or more. The active-buffer clock gates
hang on the beat gates' tree net. The flow SDC gives the lane-sum registers
35 ps more setup margin, because that path lost 44 ps from global route to
extraction, and repair at global route keeps 20% off the slew limit. The
scan outputs get port buffers when the chains are stitched.

=================================  ==================  ==================
Figure                             forest-route-1      forest-route-2
=================================  ==================  ==================
cells after routing                30,344              27,106
hold buffers (tree stage)          4,718               1,588
hold buffers (after global route)  not counted         1,761
SRAM clock lead at SS (tree)       21 to 107 ps        45.0 to 61.5 ps
setup at SS (sign-off)             -29.4 ps            +18.6 ps
hold at FF (sign-off)              +4.3 ps             -0.4 ps, 1 endpoint
slew, port buffers                 fail                pass
clock skew, port skew (sign-off)   38.5, 22.2 ps       33.6, 20.4 ps
IR drop (sign-off)                 0.449%              0.607%
global route overflow              0                   0
detailed route                     0 violations        0 violations
=================================  ==================  ==================

Sign-off
--------

SIGNOFF FAIL, with 24 checks passed. The failures::

    fail hold/func/FF: -0.000379 ns (at least 0), scan_in[3] to g_lane[3].u_lane/feature[1]$_DFF_P_/SI
    fail drop/VDD: 0.607 % (at most 0.5), 4.25 mV at g_lane[0].u_lane/u_node_ram/u_ram_clock_pin_buffer (15.336, 159.57)
    fail drop/VSS: 0.596 % (at most 0.5), 4.17 mV at g_lane[0].u_lane/u_node_ram/u_ram_clock_pin_buffer (15.336, 159.3)

and the pending rows for setup, slew, port buffers and the record, under which
nothing failed any more. Coverage (100% of lines and branches), mutants,
gate-level simulation, equivalence, DRC and LVS passed. The figures were
written to runs/signoff.csv.

The hold miss is the chain head: the reorder puts the latest-clocked leaf
first, about 40 ps after the mean arrival that the scan input budget counts
from. The IR miss is at the new pin buffer of lane 0's node SRAM, in the
topmost rows beside the SRAM, which the grid feeds from one side only. The
pin buffers now stay 6 um inside the core's north and south rows.

Flat timing
-----------

Flat timing of this partition in the top's clock-tree database (placement
parasitics for the top, this partition's SPEF for each instance) gave the
budget revision of the plan: the boundary paths met setup by 44 ps or more,
and hold at FF missed into ``u_forest2`` (-22.7 ps) and ``u_forest3``
(-6.5 ps) and out of ``u_forest0`` (-22.7 ps) and ``u_forest1`` (-23.6 ps).
