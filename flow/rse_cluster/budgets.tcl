# External delays that the top gives each partition port group, at each
# instance: BUDGET_ODB with BUDGET_SPEF if given (else placement estimates),
# BUDGET_REPORT out. Times count from the clock arrival at the partition's
# own registers, which is the arrival at its clock pin plus the insertion
# delay of its abstract: the late arrival at SS for the maximum delays, the
# early one at FF for the earliest input change.
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(BUDGET_SDC)] && $::env(BUDGET_SDC) != "" } {
  load_design $::env(BUDGET_ODB) $::env(BUDGET_SDC)
} else {
  load_design $::env(BUDGET_ODB) [file rootname $::env(BUDGET_ODB)].sdc
}
if { [info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) != "" } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(BUDGET_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
# The timing graph is built before the first pin property is read: reading
# an arrival first crashed OpenROAD (signal 11 in Graph::pinVertices) on
# cluster-route-6's database.
report_worst_slack -max
report_worst_slack -min

# insertion delay of the partition at SS and FF, from its views
proc view_insertion { file } {
  set view [open $file]
  set text [read $view]
  close $view
  if { ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          $text -> insertion] } {
    utl::error FLW 881 "no max_clock_tree_path in $file"
  }
  return $insertion
}
set insertion [view_insertion $::env(FOREST_LIB_SLOW)]
set insertion_fast [view_insertion $::env(FOREST_LIB_FAST)]

set period [get_property [get_clocks clk] period]
set report [open $::env(BUDGET_REPORT) w]
puts $report [format "period %.1f ps, partition insertion %.1f ps at SS, %.1f ps at FF" \
  $period $insertion $insertion_fast]
puts $report [format "%-10s %-9s %10s %10s %10s  %s" instance group "max(ps)" "min(ps)" "slack(ps)" worst_pin]

set groups {
  features   {feat_valid feat_load feat_data*}
  reset      {rst_n}
  scan_in    {scan_en scan_in*}
  results    {feat_credit score_valid score_data* model_error}
  scan_out   {scan_out*}
}
set outputs {results scan_out}
set worst [dict create]
# the partition instances only, not the tap buffers named after them
foreach instance [lsort [lmap cell [get_cells u_forest*] {
    expr { [get_property $cell ref_name] eq "rse_forest" ? [get_full_name $cell] : [continue] } }]] {
  set clock_pin [get_pins $instance/clk]
  set reference [expr { [get_property $clock_pin arrival_max_rise] + $insertion }]
  set reference_fast [expr { [get_property $clock_pin arrival_min_rise] + $insertion_fast }]
  dict for { group patterns } $groups {
    set delay -1e9
    set early 1e9
    set slack 1e9
    set name ""
    foreach pattern $patterns {
      foreach pin [get_pins $instance/$pattern] {
        set pin_slack [get_property $pin slack_max]
        if { $pin_slack == "INF" || $pin_slack > 1e6 } { continue }
        set arrival [get_property $pin arrival_max_rise]
        set arrival [expr { max($arrival, [get_property $pin arrival_max_fall]) }]
        if { $group ni $outputs } {
          set value [expr { $arrival - $reference }]
          set first [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
          set early [expr { min($early, $first - $reference_fast) }]
        } else {
          # required time at the pin for the paths that leave the partition
          set value [expr { $period + $reference - ($arrival + $pin_slack) }]
        }
        if { $value > $delay } {
          set delay $value
          set name [get_full_name $pin]
        }
        set slack [expr { min($slack, $pin_slack) }]
      }
    }
    if { $name == "" } {
      utl::error FLW 882 "no timed pin in $instance $group"
    }
    puts $report [format "%-10s %-9s %10.1f %10s %10.1f  %s" $instance $group $delay \
      [expr { $group ni $outputs ? [format %.1f $early] : "-" }] $slack $name]
    if { ![dict exists $worst $group] } { dict set worst $group [list -1e9 1e9] }
    lassign [dict get $worst $group] high low
    dict set worst $group [list [expr { max($high, $delay) }] [expr { min($low, $early) }]]
  }
}
dict for { group values } $worst {
  lassign $values high low
  puts $report [format "worst %-9s max %.1f ps%s" $group $high \
    [expr { $group ni $outputs ? [format ", earliest change %.1f ps" $low] : "" }]]
}
close $report
