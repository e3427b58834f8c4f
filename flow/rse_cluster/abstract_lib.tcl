# Liberty view of the routed cluster at the one corner in CORNERS. Each
# corner has a session of its own, because with several loaded every view
# gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics ahead of the constraints, whose port budgets measure the tree
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_VIEW_SDC)

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name rse_cluster_$corner -cell_name rse_cluster \
  $::env(CLUSTER_ABSTRACT_DIR)/rse_cluster_$corner.lib
