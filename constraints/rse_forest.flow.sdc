# The flow leaves scan_en free, so that repair also sees the shift paths and
# the registers behind the clock gates stay timed.
set ::scan_en_free 1

source constraints/rse_forest.func.sdc

# Repair sees 35 ps more setup uncertainty at the lane sums once the tree is
# built. The leaf-entry select reaches them over long leaf-channel wires, and
# such a path lost 44 ps from global route to extraction.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_uncertainty -setup 60 [get_pins -hierarchical {g_lane*/sum*/CLK}]
}
