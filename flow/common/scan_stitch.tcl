# Stitches the scan flops into SCAN_CHAINS chains by location, from
# scan_in[c] to scan_out[c]. SDFHx1 has only QN, so every stage inverts.
# A synchronizer's first stage (SCAN_SYNC_PATTERN on the flop or on the net
# behind its QN) is always followed by the flop that it feeds, so that it
# never ends a chain and drives nothing else.

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_is_buffer { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# the flop whose D the given flop drives, directly or through buffers
proc scan_follower { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "D" && [string match SDFH* [[$load getMaster] getName]] } {
        return $load
      }
      if { [scan_is_buffer $load] } {
        foreach out [$load getITerms] {
          if { [$out isOutputSignal] } { lappend nets [$out getNet] }
        }
      }
    }
  }
  return "NULL"
}

proc scan_is_first_stage { inst } {
  set pattern $::env(SCAN_SYNC_PATTERN)
  if { [string match $pattern [$inst getName]] } { return 1 }
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } { return 0 }
  if { [string match $pattern [$net getName]] } { return 1 }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] || ![scan_is_buffer $load] } { continue }
    foreach out [$load getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" && [string match $pattern [[$out getNet] getName]] } {
        return 1
      }
    }
  }
  return 0
}

# the tie cell that holds a scan output, through any port buffers
proc scan_tie_behind { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" } { return "NULL" }
    if { [string match TIE* [[$driver getMaster] getName]] } { return $driver }
    if { ![scan_is_buffer $driver] } { return "NULL" }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { set net [$iterm getNet] }
    }
    if { $net == "NULL" } { return "NULL" }
  }
}

proc scan_port_buffer { block } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL" } { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [scan_is_buffer [$iterm getInst]] } { return [[$iterm getInst] getMaster] }
    }
  }
  utl::error FLW 837 "no input port buffer to copy"
}

proc scan_stitch { } {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set buffer_master [scan_port_buffer $block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # units of one flop, or of a synchronizer's first stage and its follower
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } { lappend flops $inst }
  }
  set followers {}
  set pairs {}
  foreach inst $flops {
    if { ![scan_is_first_stage $inst] } { continue }
    set follower [scan_follower $inst]
    if { $follower == "NULL" } {
      utl::error FLW 831 "synchronizer stage [$inst getName] feeds no scan flop"
    }
    dict set pairs $inst $follower
    lappend followers $follower
  }
  set units {}
  foreach inst $flops {
    if { $inst in $followers } { continue }
    set members [list $inst]
    while { [dict exists $pairs [lindex $members end]] } {
      lappend members [dict get $pairs [lindex $members end]]
    }
    lappend units [list {*}[scan_center $inst] $members]
  }

  # strips of equal count from south to north, walked in rows that start
  # and end on the west side, where the scan pins are
  set units [lsort -integer -index 1 $units]
  set per_chain [expr { int(ceil([llength $units] / double($chains))) }]
  set row_height [expr { 6 * [$block getDbUnitsPerMicron] }]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set strip [lrange $units [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    if { ![llength $strip] } {
      utl::error FLW 832 "chain $chain has no flops"
    }
    set y_min [lindex $strip 0 1]
    set y_max [lindex $strip end 1]
    set rows [expr { 2 * max(1, int(ceil(($y_max - $y_min) / double(2 * $row_height)))) }]
    set pitch [expr { max(1.0, ($y_max - $y_min + 1) / double($rows)) }]
    set ordered {}
    for { set row 0 } { $row < $rows } { incr row } {
      set members {}
      foreach unit $strip {
        if { min($rows - 1, int(([lindex $unit 1] - $y_min) / $pitch)) == $row } { lappend members $unit }
      }
      set members [lsort -integer -index 0 $members]
      if { $row % 2 } { set members [lreverse $members] }
      foreach unit $members { lappend ordered {*}[lindex $unit 2] }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 833 "no scan ports for chain $chain"
    }

    set net [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
    }

    # the tie that held scan_out goes, and the last QN takes over its loads
    set tie [scan_tie_behind [$scan_out getNet]]
    if { $tie == "NULL" } {
      utl::error FLW 834 "scan_out\[$chain\] is not held by a tie cell"
    }
    set tied "NULL"
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } { set tied [$iterm getNet] }
    }
    odb::dbInst_destroy $tie
    set qn_net [scan_output_net [lindex $ordered end]]
    foreach iterm [$tied getITerms] {
      $iterm disconnect
      $iterm connect $qn_net
    }

    # scan_out is driven by a port buffer beside its pin
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } { $iterm connect $qn_net }
      if { [$iterm isOutputSignal] } { $iterm connect $tied }
    }
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [expr { [$core xMin] + $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED

    utl::info FLW 836 "chain $chain: [llength $ordered] flops"
  }

  # scan inputs get a port buffer like every other input
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } { $iterm connect $net }
      if { [$iterm isOutputSignal] } { $iterm connect $buffered }
    }
    $buffer setLocation [expr { [$core xMin] + $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
  }
}

# the SI pin that a net reaches, directly or through repair buffers
proc scan_next_si { net } {
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$load getMaster] getName]] } {
        return $iterm
      }
      if { [regexp {^BUF} [[$load getMaster] getName]] && ![string match scan_* [$load getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# Buffers left without loads once an SI pin has moved are removed, up the
# chain of repair buffers that fed it.
proc scan_drop_unloaded { net } {
  while { $net != "NULL" } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { incr loads }
    }
    if { $loads || [llength [$net getBTerms]] || $driver == "NULL" ||
         ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# the partition's chains, between its scan port buffers
proc scan_forest_chains { } {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    set head [$block findNet "scan_in_${chain}_buffered"]
    set tail_buffer [$block findInst "scan_out_${chain}_buffer"]
    if { $head == "NULL" || $tail_buffer == "NULL" } {
      utl::error FLW 838 "chain $chain has no scan port buffers"
    }
    lappend chains $chain $head [$tail_buffer findITerm A]
  }
  return $chains
}

# Once the tree is built, each chain is walked leaf net by leaf net, from the
# latest clock arrival to the earliest, and by location within a leaf net. No
# shift step then goes from an early branch to a later one, which would need
# hold buffers. The chain keeps its flops, so lengths stay balanced, and a
# synchronizer stage keeps its follower right behind it.
#
# Each chain is given as its number, the net that its first SI hangs on and
# the pin (an instance pin or a port) that its last QN drives.
proc scan_reorder { arrival_proc chains } {
  set steps 0
  foreach { chain head tail } $chains {

    # units in the order of the chain
    set units {}
    set net $head
    while { [set si [scan_next_si $net]] != "NULL" } {
      set inst [$si getInst]
      if { [llength $units] && [scan_is_first_stage [lindex $units end end]] } {
        lset units end [concat [lindex $units end] [list $inst]]
      } else {
        lappend units [list $inst]
      }
      set net [[$inst findITerm QN] getNet]
    }
    if { [$tail getNet] != $net } {
      utl::error FLW 839 "chain $chain does not end at scan_out\[$chain\]"
    }

    # leaf nets, latest first
    set leaves [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $unit
    }
    set ranked {}
    dict for { leaf members } $leaves {
      set sum 0.0
      foreach unit $members {
        set sum [expr { $sum + [$arrival_proc [lindex $unit 0] CLK] }]
      }
      lappend ranked [list [expr { $sum / [llength $members] }] $members]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      foreach unit [lindex $entry 1] { lappend ordered {*}$unit }
    }

    # reconnect
    set net $head
    foreach inst $ordered {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if { $old != $net } {
        $si disconnect
        $si connect $net
        scan_drop_unloaded $old
        incr steps
      }
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    utl::info FLW 840 "chain $chain: [llength $ordered] flops on [dict size $leaves] leaf nets"
  }
  utl::info FLW 841 "$steps scan inputs reconnected"
}
