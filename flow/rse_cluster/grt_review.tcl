set grt_database 5_1_grt_clock.odb
source $::env(CLUSTER_FLOW)/grt_load.tcl
source $::env(COMMON_FLOW)/stage_report.tcl

# the paths that the partition taps' moves changed, repaired as the stock
# stage repairs
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(CLUSTER_GRT_SETUP_MARGIN) -hold_margin $::env(CLUSTER_GRT_HOLD_MARGIN) \
  -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# timing and clocks with global-route parasitics, after repair,
# which the own clock report reads again from the SPEF
estimate_parasitics -global_routing -spef_file $::env(REPORTS_DIR)/cluster_grt.spef
stage_report $::env(REPORTS_DIR)/cluster_grt.rpt

# The congestion map is drawn here, while the router's usage is loaded.
save_image -resolution 0.16 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(REPORTS_DIR)/cluster_congestion.png

# setup slack at each endpoint within 100 ps, for the correlation with
# sign-off's slack on the routed top
set channel [open $::env(REPORTS_DIR)/cluster_grt_endpoints.tsv w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  puts $channel [format "%s\t%.1f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
