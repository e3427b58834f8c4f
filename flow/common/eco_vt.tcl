# Threshold-voltage swap on the routed ECO database, by slack. A cell is
# swapped only to a faster flavour of the same footprint, so no wire moves and
# the extracted parasitics stay valid. The resizer cannot serve here: on a
# database with routing guides it crashed in the global router's callbacks
# (grt::GlobalRouter::getPinGridPositions and addDirtyNet, signal 11).
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(ECO_VT_START)
set stage $::env(ECO_VT_STAGE)
load_design $start.odb $start.sdc
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/$start.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
report_worst_slack -max
report_worst_slack -min

# faster flavour of a master: RVT to LVT, LVT to SLVT
proc faster_master { master } {
  global db
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base flavour] } { return "" }
  set next [$db findMaster ${base}[dict get {R L L SL} $flavour]]
  if { $next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight] } {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$next findMTerm [$mterm getName]]
    if { $other eq "NULL" } { return "" }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if { [$box $side] != [$other_box $side] } { return "" }
    }
  }
  return $next
}

# The largest stage delay on the worst path whose cell has a faster flavour
# is swapped, until the worst setup slack reaches the margin. A swap that
# takes the worst hold slack below the floor is undone and the cell left out.
array set excluded {}
set swaps 0
set undone 0
for { set round 0 } { $round < $::env(ECO_VT_MAX_SWAPS) } { incr round } {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if { $end eq "" } { utl::error FLW 971 "no setup path to repair" }
  set slack [expr { [get_property $end slack] }]
  if { $slack >= $margin } { break }
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "output" } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![info exists excluded([$inst getName])] } {
        lappend stages [list [expr { $arrival - $previous }] $inst]
      }
    }
    set previous $arrival
  }
  set chosen ""
  foreach candidate [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $candidate 1]
    set next [faster_master [$inst getMaster]]
    if { $next ne "" } {
      set chosen $inst
      break
    }
    set excluded([$inst getName]) 1
  }
  if { $chosen eq "" } {
    utl::warn FLW 972 [format "worst path to %s (%.1f ps) has no cell left to swap" \
      [get_full_name [get_property $end endpoint]] $slack]
    break
  }
  set from [$chosen getMaster]
  $chosen swapMaster $next
  if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor } {
    $chosen swapMaster $from
    set excluded([$chosen getName]) 1
    incr undone
    continue
  }
  incr swaps
  utl::info FLW 973 [format "%s %s to %s, worst setup %.1f ps" [$chosen getName] [$from getName] \
    [$next getName] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
utl::info FLW 974 "ECO flavour swaps: $swaps ($undone undone for hold)"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/$stage.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$stage.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
write_verilog $::env(RESULTS_DIR)/$stage.v -remove_cells [find_physical_only_masters]
