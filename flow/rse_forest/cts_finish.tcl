source $::env(FOREST_FLOW)/clock_tree.tcl

set_propagated_clock [all_clocks]

# active-buffer clock gates
# The active buffers load from the beat registers, so their gates hang on the
# tree net of the beat gates. The tree builder put the north gate on a later
# net, 11 ps behind the beats at the fast corner, and its registers took 500
# hold buffers.
set beat_net [[[forest_find_inst {u_features/g_beat[0].u_gate/u_icg}] findITerm CLK] getNet]
foreach name {u_features/u_north_gate/u_icg u_features/u_south_gate/u_icg} {
  set clock_pin [[forest_find_inst $name] findITerm CLK]
  if { [$clock_pin getNet] != $beat_net } {
    $clock_pin disconnect
    $clock_pin connect $beat_net
    utl::info FLW 868 "$name moved to [$beat_net getName]"
  }
}
estimate_parasitics -placement
forest_trim_free_trunk

# SRAM clock taps
forest_hang_sram_clocks $::forest_sram_clocks $::env(FOREST_SRAM_LEAD) $::env(FOREST_SRAM_LEAD_MAX)

# scan chains in clock order
source $::env(COMMON_FLOW)/scan_stitch.tcl
scan_reorder forest_pin_arrival [scan_forest_chains]

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FOREST_FLOW_SDC)

# The flow SDC's setup uncertainty on the lane sum pins replaces the clock's
# at those pins for hold too, which then had none. The written SDC carries
# this on to the later stages.
set_clock_uncertainty -hold 8 [get_pins -hierarchical {g_lane*/sum*/CLK}]
estimate_parasitics -placement

# repair
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
forest_report_sram_clocks

source $::env(FOREST_FLOW)/stage_report.tcl
forest_stage_report $::env(REPORTS_DIR)/forest_cts.rpt
