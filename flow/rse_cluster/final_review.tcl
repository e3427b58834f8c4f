source $::env(COMMON_FLOW)/stage_report.tcl

# The stock report reads the SPEF once, for the first corner. Each corner
# gets it here, as sign-off reads it.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
stage_report $::env(REPORTS_DIR)/cluster_final.rpt
