source flow/rse_cluster/flow.sdc

# input hold margin
# The chip times the document, result and APB inputs against the clock at a
# register near the top's mean arrival. Sign-off, flat timing and the flow
# each take the register nearest their own mean, and on release 1.1's routed
# top the three lay within 2.1 ps of each other at FF. The ECO stage repairs
# these inputs' hold 5 ps beyond the budget, on top of its hold margin, so
# that each reading passes.
set input_hold_margin 5
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] $doc_inputs
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] $res_inputs
set_input_delay {*}$apb_outside -min [expr {-$input_hold_margin}] $apb_inputs

# partition output hold margin
# The partition's fast view holds one delay per arc, the late one, so its
# clock-to-output stands about 5% above the early delay that flat timing
# reads. The routed top of release-1.2-rc1 read hold +5.4 ps at worst after
# this stage, and flat timing -0.1 ps from a u_forest0 score output. The
# ECO stage takes the partition's arcs 5% faster again, so that it repairs
# those paths against the early delay.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */rse_forest]
