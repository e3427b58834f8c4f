source $::env(COMMON_FLOW)/stage_report.tcl

# timing and clocks with global-route parasitics, after the stock repair
estimate_parasitics -global_routing
stage_report $::env(REPORTS_DIR)/cluster_grt.rpt

# The congestion map is drawn here, while the router's usage is loaded.
save_image -resolution 0.16 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(REPORTS_DIR)/cluster_congestion.png
