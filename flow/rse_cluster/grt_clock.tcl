# The tree stage trims each partition tap on the placement estimate, and
# global route moved u_forest3's tap 37 ps later than that estimate, out of
# its window (cluster-cts-11). After global route each tap is trimmed again
# on the router's estimate. A late partition first loses the delay buffers
# after its tap, then its own branch moves one net up the tree above it
# (about 18 ps at SS a net), and an early one gets a delay buffer after its
# tap, while each edit lowers the larger offset of the two corners. Every
# edit is routed incrementally before it is measured.
proc cluster_offsets { name registers latencies } {
  set arrivals [block_corner_arrivals $name/clk]
  set offsets [dict create]
  foreach corner [dict keys $latencies] {
    set sum 0.0
    foreach register $registers {
      set sum [expr { $sum + [dict get [block_corner_arrivals [$register getName]/CLK] $corner] }]
    }
    dict set offsets $corner [expr { [dict get $arrivals $corner] + [dict get $latencies $corner] \
      - $sum / [llength $registers] }]
  }
  return $offsets
}

# the first buffer of a partition's own branch, whose input net has other loads
proc cluster_branch_head { inst } {
  set net [[$inst findITerm clk] getNet]
  while { $net != "NULL" } {
    set driver [cluster_driver $net]
    if { $driver == "NULL" } { return "NULL" }
    set gate [$driver getInst]
    if { ![regexp {^(BUF|CLKBUF|HB)} [[$gate getMaster] getName]] } { return "NULL" }
    set input [cluster_clock_input $gate]
    if { $input == "NULL" } { return "NULL" }
    set sinks 0
    foreach iterm [$input getITerms] {
      if { [$iterm isInputSignal] } { incr sinks }
    }
    if { $sinks > 1 } { return $gate }
    set net $input
  }
  return "NULL"
}

# the net above a branch head's input net, where its driver is a buffer
# within reach (um) of the head
proc cluster_net_above { head reach } {
  set driver [cluster_driver [[$head findITerm A] getNet]]
  if { $driver == "NULL" } { return "NULL" }
  set gate [$driver getInst]
  if { ![regexp {^(BUF|CLKBUF|HB)} [[$gate getMaster] getName]] } { return "NULL" }
  set above [cluster_clock_input $gate]
  if { $above == "NULL" || [cluster_driver $above] == "NULL" } { return "NULL" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set from [[[cluster_driver $above] getInst] getBBox]
  set to [$head getBBox]
  if { abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > $reach * $dbu } { return "NULL" }
  return $above
}

proc cluster_grt_update { } {
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc cluster_grt_retrim_forest_clocks { forests latencies reach } {
  set block [ord::get_db_block]
  foreach name $forests {
    set inst [$block findInst $name]
    set registers [block_port_registers $name]
    set offsets [cluster_offsets $name $registers $latencies]
    set cost [cluster_offset_cost_of $offsets]
    set start $offsets
    set edits {}
    for { set round 0 } { $round < 8 } { incr round } {
      set late [expr { [tcl::mathop::+ {*}[dict values $offsets]] > 0 }]
      set pin_net [[$inst findITerm clk] getNet]
      set last [[cluster_driver $pin_net] getInst]
      global_route -start_incremental
      if { !$late } {
        set box [$last getBBox]
        set undo [list cluster_remove_delay [cluster_insert_delay $pin_net [$box xMax] [$box yMin]]]
        set edit "+delay"
      } elseif { [string match clock_delay_* [$last getName]] } {
        set box [$last getBBox]
        set input [[$last findITerm A] getNet]
        cluster_remove_delay $last
        set undo [list cluster_insert_delay $input [$box xMin] [$box yMin]]
        set edit "-delay"
      } else {
        set head [cluster_branch_head $inst]
        set above [expr { $head == "NULL" ? "NULL" : [cluster_net_above $head $reach] }]
        if { $above == "NULL" } {
          global_route -end_incremental
          break
        }
        set below [[$head findITerm A] getNet]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $above
        set undo [list cluster_reconnect [$head findITerm A] $below]
        set edit "up"
      }
      cluster_grt_update
      set new_offsets [cluster_offsets $name $registers $latencies]
      set new_cost [cluster_offset_cost_of $new_offsets]
      if { $new_cost < $cost - 0.5 } {
        set offsets $new_offsets
        set cost $new_cost
        lappend edits $edit
        continue
      }
      global_route -start_incremental
      {*}$undo
      cluster_grt_update
      set offsets [cluster_offsets $name $registers $latencies]
      break
    }
    utl::info FLW 893 [format "%s on the router's estimate: offsets %s ps, edits {%s}, now %s ps" \
      $name [cluster_format_offsets $start] [join $edits " "] [cluster_format_offsets $offsets]]
  }
}

proc cluster_reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc cluster_offset_cost_of { offsets } {
  tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr { abs($value) } }]
}

proc cluster_format_offsets { offsets } {
  join [lmap { corner value } $offsets { format "%s %+.1f" $corner $value }] ", "
}

set grt_database 5_1_grt_stock.odb
source $::env(CLUSTER_FLOW)/grt_load.tcl
source $::env(COMMON_FLOW)/block_ports.tcl
source $::env(CLUSTER_FLOW)/clock_tree.tcl

set forests [lmap inst [[ord::get_db_block] getInsts] {
  expr { [[$inst getMaster] getName] eq "rse_forest" ? [$inst getName] : [continue] } }]
set latencies [dict create]
foreach { corner view } [list WC $::env(FOREST_LIB_SLOW) BC $::env(FOREST_LIB_FAST)] {
  dict set latencies $corner [block_reference_latency [file rootname $view].reference]
}
estimate_parasitics -global_routing
cluster_grt_retrim_forest_clocks $forests $latencies $::env(CLUSTER_TAP_REACH)

# The edits leave the estimator with nets that it counts as changed, and
# repair_timing then stops with EST-0104, so repair runs in a session of its
# own (grt_review.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
