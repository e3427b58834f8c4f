proc forest_is_buffer { master } {
  regexp {^(BUF|CLKBUF|HB)} [$master getName]
}

proc forest_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

proc forest_net_arrival { net } {
  set driver [forest_driver $net]
  if { $driver == "NULL" } { return 0.0 }
  return [forest_pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
}

# Nets of the free-running tree above a register's clock pin, from the root
# down. Nets below a clock gate are left out.
proc forest_free_nets { clock_iterm } {
  set chain {}
  set net [$clock_iterm getNet]
  while { $net != "NULL" } {
    set driver [forest_driver $net]
    lappend chain $net $driver
    if { $driver == "NULL" } { break }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" &&
           [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        set net [$iterm getNet]
      }
    }
  }
  set free {}
  foreach { driver net } [lreverse $chain] {
    if { $driver != "NULL" && ![forest_is_buffer [[$driver getInst] getMaster]] } { break }
    lappend free $net
  }
  return $free
}

proc forest_is_gated { clock_iterm } {
  set net [$clock_iterm getNet]
  while { $net != "NULL" } {
    set driver [forest_driver $net]
    if { $driver == "NULL" } { return 0 }
    if { ![forest_is_buffer [[$driver getInst] getMaster]] } { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# mean late arrival of the free-running and of the gated registers, and a
# free register to trace the trunk from
proc forest_group_means { } {
  set sums {0.0 0.0}
  set counts {0 0}
  set sample "NULL"
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set gated [forest_is_gated [$inst findITerm CLK]]
    lset sums $gated [expr { [lindex $sums $gated] + [forest_pin_arrival $inst CLK] }]
    lset counts $gated [expr { [lindex $counts $gated] + 1 }]
    if { !$gated } { set sample $inst }
  }
  return [list [expr { [lindex $sums 0] / [lindex $counts 0] }] \
    [expr { [lindex $sums 1] / [lindex $counts 1] }] $sample]
}

# The tree builder balances the free-running registers against the clock
# gates' subtrees with a chain of delay buffers in the free trunk, and can
# overshoot. Buffers of that chain are taken out while the free registers
# lag the gated ones by more than half a buffer's delay.
proc forest_trim_free_trunk { } {
  set block [ord::get_db_block]
  while { 1 } {
    lassign [forest_group_means] free gated sample
    set chain {}
    foreach net [forest_free_nets [$sample findITerm CLK]] {
      set driver [forest_driver $net]
      if { $driver == "NULL" } { continue }
      set buffer [$driver getInst]
      if { [string match delaybuf* [$buffer getName]] && [llength [$net getITerms]] == 2 } {
        lappend chain $buffer
      }
    }
    utl::info FLW 866 [format "free registers %.1f ps, gated registers %.1f ps, %d delay buffers in the trunk" \
      $free $gated [llength $chain]]
    if { ![llength $chain] } { return }

    set buffer [lindex $chain end]
    set stage [expr { [forest_pin_arrival $buffer Y] - [forest_pin_arrival $buffer A] }]
    if { $free - $gated <= $stage / 2 } { return }

    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] == $buffer } { continue }
      $iterm disconnect
      $iterm connect $input
    }
    utl::info FLW 867 "took out [$buffer getName] ([format %.1f $stage] ps)"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}

# an instance by its name without escapes
proc forest_find_inst { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string map {\\ ""} [$inst getName]] == $name } { return $inst }
  }
  utl::error FLW 869 "no instance $name"
}

proc forest_lane_registers { lane } {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane/} [$inst getName] -> index] || $index != $lane } {
      continue
    }
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    lappend registers $inst
  }
  return $registers
}

# names hold brackets, so pins are found by name rather than by pattern
proc forest_pin_arrival { inst pin } {
  get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise
}

proc forest_distance { first second } {
  set a [$first getBBox]
  set b [$second getBBox]
  expr { (abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) \
    / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# Each SRAM gets a clock tap of its own, fed from the free tree net of its
# lane that puts the SRAM lead ps ahead of the mean of the lane registers at
# the slow corner. A buffer beside the tree net's driver keeps the wire to
# the SRAM off the tree, and a second one beside the SRAM drives its 25 fF
# clock pin. Driven from the tree side alone, the pin load at the far end of
# a wire of up to 80 um made the tap's delay range from 40 to 140 ps.
proc forest_hang_sram_clocks { srams lead lead_max } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set pin_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set ::forest_sram_taps {}

  foreach { name old_net } $srams {
    set inst [$block findInst $name]
    if { ![regexp {lane[^0-9]*([0-9]+)} $name -> lane] } {
      utl::error FLW 863 "no lane index in SRAM name $name"
    }
    set registers [forest_lane_registers $lane]
    if { ![llength $registers] } {
      utl::error FLW 864 "lane $lane has no registers"
    }

    set sum 0.0
    set candidates [dict create]
    foreach register $registers {
      set sum [expr { $sum + [forest_pin_arrival $register CLK] }]
      foreach net [forest_free_nets [$register findITerm CLK]] {
        if { [forest_driver $net] != "NULL" } {
          dict set candidates [$net getName] $net
        }
      }
    }
    set mean [expr { $sum / [llength $registers] }]

    # The registers that take the read data can stand behind a gate well
    # ahead of the lane's mean. In forest-route-6 the feature registers of
    # lane 4 lay about 56 ps before it, so the node SRAM led them by 11 ps
    # once routed and cycle A missed by 6.5 ps. The lead counts from the
    # earlier of the lane's mean and theirs.
    set capture [forest_capture_mean $name]
    set target [expr { min($mean, $capture) - $lead }]

    # tap buffer, wire, pin buffer
    set clock_pin [$inst findITerm clk]
    set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
    $tap_net setSigType CLOCK
    set pin_net [odb::dbNet_create $block "${name}_clock_pin"]
    $pin_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $tap_master "${name}_clock_buffer"]
    [$buffer findITerm Y] connect $tap_net
    set pin_buffer [odb::dbInst_create $block $pin_master "${name}_clock_pin_buffer"]
    [$pin_buffer findITerm A] connect $tap_net
    [$pin_buffer findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    if { [$pin_box xMin] + [$pin_box xMax] < [$macro_box xMin] + [$macro_box xMax] } {
      set x [expr { [$macro_box xMin] - 2 * $dbu }]
    } else {
      set x [expr { [$macro_box xMax] + $dbu }]
    }
    # Rows at the core's north and south edges are fed from one side only,
    # and a pin buffer there dropped 0.61% (forest-route-2), so it stays
    # 6 um inside them.
    set core [$block getCoreArea]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set y [expr { min(max($y, [$core yMin] + 6 * $dbu), [$core yMax] - 6 * $dbu) }]
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus PLACED

    # The tree net is the latest one that leaves the SRAM no later than the
    # target. The tap's delay is taken as a fixed part and 0.2 ps per um
    # between the tree net's driver and the SRAM, and the fixed part is
    # measured once.
    set fixed 40.0
    for { set pass 0 } { $pass < 2 } { incr pass } {
      set best ""
      set best_arrival -1e9
      set earliest ""
      set earliest_arrival 1e9
      dict for { net_name net } $candidates {
        set arrival [forest_net_arrival $net]
        set reach [expr { $fixed + 0.2 * [forest_distance [[forest_driver $net] getInst] $inst] }]
        if { $arrival < $earliest_arrival } {
          set earliest $net
          set earliest_arrival $arrival
        }
        if { $arrival + $reach <= $target + 5.0 && $arrival > $best_arrival } {
          set best $net
          set best_arrival $arrival
        }
      }
      if { $best == "" } { set best $earliest }
      set input [$buffer findITerm A]
      if { [$input getNet] != "NULL" } { $input disconnect }
      set driver [[forest_driver $best] getInst]
      set driver_box [$driver getBBox]
      $buffer setLocation [expr { [$driver_box xMax] + $dbu }] [$driver_box yMin]
      $buffer setPlacementStatus PLACED
      $input connect $best
      estimate_parasitics -placement
      set fixed [expr { [forest_pin_arrival $inst clk] - [forest_net_arrival $best] \
        - 0.2 * [forest_distance $driver $inst] }]
    }

    # The tree's levels lie 25 to 30 ps apart, so the rest of the gap is
    # taken up by delay buffers between the tree net and the tap.
    set delays 0
    set step 20.0
    while { $delays < 6 } {
      set arrival [forest_pin_arrival $inst clk]
      set count [expr { int(floor(($target - $arrival + 5.0) / $step)) }]
      if { $count < 1 } { break }
      for { set k 0 } { $k < $count && $delays < 6 } { incr k } {
        incr delays
        forest_insert_tap_delay $name $delays $buffer $delay_master $driver_box
      }
      estimate_parasitics -placement
      set step [expr { max(8.0, ([forest_pin_arrival $inst clk] - $arrival) / $count) }]
    }
    # A lead counted from early capture registers, or a tree level well
    # before the target, can leave the SRAM more than lead_max ahead of the
    # lane's mean. A delay buffer moves it by 27 to 30 ps, which can cost the
    # capture registers more than the cap asks for (lane 6's node SRAM went
    # from 75.2 to 47.8 ps), so the tap and pin buffers' threshold voltage
    # (RVT is a few ps slower than LVT) and up to two more delay buffers are
    # tried, and the earliest arrival within the cap is kept.
    if { $mean - [forest_pin_arrival $inst clk] > $lead_max } {
      set delays [forest_cap_sram_lead $name $inst $buffer $pin_buffer $mean $lead_max $delays \
        $delay_master $driver_box]
    }
    lappend ::forest_sram_taps $name $lane $mean $delays
  }
  global_connect
}

# a delay buffer of the SRAM's tap between its tap buffer and the net that
# feeds it, beside the tree net's driver
proc forest_insert_tap_delay { name index buffer delay_master driver_box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set delay [odb::dbInst_create $block $delay_master "${name}_clock_delay_$index"]
  set delayed [odb::dbNet_create $block "${name}_clock_delayed_$index"]
  $delayed setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  $delay setLocation [expr { [$driver_box xMax] + $dbu }] [$driver_box yMin]
  $delay setPlacementStatus PLACED
  return $delay
}

# The SRAM's tap slowed until its lead over the lane's mean is at most
# lead_max: each combination of LVT or RVT tap and pin buffers with zero to
# two more delay buffers is measured, and the earliest arrival within the cap
# is kept (the latest one where none is within it). Returns the number of
# delay buffers.
proc forest_cap_sram_lead { name inst buffer pin_buffer mean lead_max delays delay_master driver_box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_base [string map {_ASAP7_75t_L ""} [[$buffer getMaster] getName]]
  set pin_base [string map {_ASAP7_75t_L ""} [[$pin_buffer getMaster] getName]]
  set added {}
  set options {}
  for { set extra 0 } { $extra <= 2 } { incr extra } {
    if { $extra > 0 } {
      lappend added [forest_insert_tap_delay $name [expr { $delays + $extra }] $buffer $delay_master $driver_box]
    }
    foreach tap_vt {L R} {
      foreach pin_vt {L R} {
        $buffer swapMaster [[ord::get_db] findMaster ${tap_base}_ASAP7_75t_$tap_vt]
        $pin_buffer swapMaster [[ord::get_db] findMaster ${pin_base}_ASAP7_75t_$pin_vt]
        estimate_parasitics -placement
        lappend options [list [forest_pin_arrival $inst clk] $extra $tap_vt $pin_vt]
      }
    }
  }
  set within [lsort -real -index 0 [lmap option $options {
    expr { $mean - [lindex $option 0] <= $lead_max ? $option : [continue] } }]]
  if { [llength $within] } {
    set choice [lindex $within 0]
  } else {
    set choice [lindex [lsort -real -index 0 $options] end]
  }
  lassign $choice arrival extra tap_vt pin_vt

  # the delay buffers beyond the choice taken out again, last first
  foreach delay [lreverse [lrange $added $extra end]] {
    set input [$buffer findITerm A]
    set delayed [$input getNet]
    set feed [[$delay findITerm A] getNet]
    $input disconnect
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    $input connect $feed
  }
  $buffer swapMaster [[ord::get_db] findMaster ${tap_base}_ASAP7_75t_$tap_vt]
  $pin_buffer swapMaster [[ord::get_db] findMaster ${pin_base}_ASAP7_75t_$pin_vt]
  estimate_parasitics -placement
  set lead [expr { $mean - [forest_pin_arrival $inst clk] }]
  utl::info FLW 877 [format "%s: lead over its lane's mean %.1f ps with %d more delay buffers, tap %s, pin %s%s" \
    $name $lead $extra [[$buffer getMaster] getName] [[$pin_buffer getMaster] getName] \
    [expr { $lead > $lead_max ? ", above the cap of $lead_max ps" : "" }]]
  return [expr { $delays + $extra }]
}

# mean clock arrival of the registers that an SRAM's outputs reach
proc forest_capture_mean { name } {
  set outputs [lmap pin [get_pins -quiet "$name/*"] {
    expr { [get_property $pin direction] eq "output" ? $pin : [continue] } }]
  set sum 0.0
  set count 0
  foreach cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set sum [expr { $sum + [forest_pin_arrival $inst CLK] }]
    incr count
  }
  if { !$count } { utl::error FLW 866 "no registers take the outputs of $name" }
  return [expr { $sum / $count }]
}

proc forest_report_sram_clocks { } {
  set block [ord::get_db_block]
  foreach { name lane mean delays } $::forest_sram_taps {
    set inst [$block findInst $name]
    set registers [forest_lane_registers $lane]
    set sum 0.0
    foreach register $registers {
      set sum [expr { $sum + [forest_pin_arrival $register CLK] }]
    }
    set mean [expr { $sum / [llength $registers] }]
    set arrival [forest_pin_arrival $inst clk]
    set capture [forest_capture_mean $name]
    utl::info FLW 865 [format "%s clock %.1f ps, lane %s registers %.1f ps, lead %.1f ps, over its capture registers %.1f ps (%d delay buffers)" \
      $name $arrival $lane $mean [expr { $mean - $arrival }] [expr { $capture - $arrival }] $delays]
  }
}
