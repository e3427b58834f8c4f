proc cluster_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

# the clock input of a tree cell: CLK of a clock gate, else its one input
proc cluster_clock_input { gate } {
  if { [string match ICG* [[$gate getMaster] getName]] } {
    return [[$gate findITerm CLK] getNet]
  }
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { return [$iterm getNet] }
  }
  return "NULL"
}

proc cluster_pin_arrival { inst pin } {
  get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise
}

# nets of the buffered tree above a register's clock pin, up to the first
# clock gate
proc cluster_free_nets { clock_iterm } {
  set nets {}
  set net [$clock_iterm getNet]
  while { $net != "NULL" } {
    set driver [cluster_driver $net]
    if { $driver == "NULL" } { break }
    set gate [$driver getInst]
    if { ![regexp {^(BUF|CLKBUF|HB)} [[$gate getMaster] getName]] } {
      set nets {}
    } else {
      lappend nets $net
    }
    set net [cluster_clock_input $gate]
  }
  return $nets
}

# the registers that drive the SRAM's inputs or take its outputs
proc cluster_sram_registers { name } {
  set block [ord::get_db_block]
  set pins [get_pins -quiet "$name/*"]
  set inputs [lmap pin $pins { expr { [get_property $pin direction] == "input" && \
    ![string match */clk [get_full_name $pin]] ? $pin : [continue] } }]
  set outputs [lmap pin $pins { expr { [get_property $pin direction] == "output" ? $pin : [continue] } }]
  set registers [dict create]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
      [get_fanout -from $outputs -endpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" && [string match SDFH* [[$inst getMaster] getName]] } {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Each SRAM gets a clock buffer of its own on the latest free tree net that
# is early enough, with delay buffers after it up to lead ps ahead of the
# mean of the registers around it at the slow corner.
proc cluster_hang_sram_clocks { srams lead } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_delay 25.0
  set ::cluster_sram_taps {}

  foreach name $srams {
    set inst [$block findInst $name]
    set sum 0.0
    set count 0
    set candidates [dict create]
    foreach register [cluster_sram_registers $name] {
      set sum [expr { $sum + [cluster_pin_arrival $register CLK] }]
      incr count
      foreach net [cluster_free_nets [$register findITerm CLK]] {
        dict set candidates [$net getName] $net
      }
    }
    set mean [expr { $count ? $sum / $count : 0.0 }]
    set target [expr { $mean - $lead }]

    # only drivers within CLUSTER_TAP_REACH um of the clock pin, so that the
    # tap's wire stays short
    set pin_box [[$inst findITerm clk] getBBox]
    set reach [expr { $::env(CLUSTER_TAP_REACH) * $dbu }]
    set best "NULL"
    set best_arrival -1e9
    dict for { net_name net } $candidates {
      set driver [cluster_driver $net]
      if { $driver == "NULL" } { continue }
      set box [[$driver getInst] getBBox]
      if { abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > $reach } { continue }
      set arrival [cluster_pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
      if { $arrival + $tap_delay <= $target && $arrival > $best_arrival } {
        set best $net
        set best_arrival $arrival
      }
    }
    if { $best == "NULL" } {
      utl::error FLW 873 "no free clock net early enough within reach of $name"
    }

    set tap_net [odb::dbNet_create $block "[string map {/ _} $name]_clock_tap"]
    $tap_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLUSTER_BRANCH_CELL)] \
      "[string map {/ _} $name]_clock_buffer"]
    [$buffer findITerm Y] connect $tap_net
    [$inst findITerm clk] connect $tap_net
    set driver_box [[[cluster_driver $best] getInst] getBBox]
    $buffer setLocation [expr { [$driver_box xMax] + $dbu }] [$driver_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    cluster_delay_after $buffer [list [sta::find_pin $name/clk]] $target
    lappend ::cluster_sram_taps $name $count $mean
  }
  global_connect
}

proc cluster_report_sram_clocks { } {
  set block [ord::get_db_block]
  foreach { name count mean } $::cluster_sram_taps {
    set arrival [cluster_pin_arrival [$block findInst $name] clk]
    utl::info FLW 874 [format "%s clock %.1f ps, its %d registers %.1f ps, lead %.1f ps" \
      $name $arrival $count $mean [expr { $mean - $arrival }]]
  }
}

# A delay buffer between a net and all of its loads, placed at x y (dbu).
proc cluster_insert_delay { net x y } {
  set block [ord::get_db_block]
  # Nets and instances get different names, because SPEF reads name:node as
  # a pin where an instance of that name exists.
  set name "clock_delay_[incr ::cluster_delay_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLUSTER_DELAY_CELL)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc cluster_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Buffers of CLUSTER_DELAY_CELL are put in series after a buffer until the
# mean arrival at the pins is within half a stage of the target.
proc cluster_delay_after { buffer pins target } {
  set step 0.0
  set arrival [cluster_mean_arrival $pins]
  while { $arrival + $step / 2 < $target } {
    set box [$buffer getBBox]
    set buffer [cluster_insert_delay [[$buffer findITerm Y] getNet] [$box xMax] [$box yMin]]
    estimate_parasitics -placement
    set new_arrival [cluster_mean_arrival $pins]
    set step [expr { $new_arrival - $arrival }]
    set arrival $new_arrival
    if { $step <= 0 } {
      utl::error FLW 875 "a delay buffer after [$buffer getName] gave no delay"
    }
  }
  return $arrival
}

# the clock port behind a register, through buffers and clock gates
proc cluster_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] } { return [[lindex $bterms 0] getName] }
    set driver [cluster_driver $net]
    if { $driver == "NULL" } { return "" }
    set gate [$driver getInst]
    set net [cluster_clock_input $gate]
  }
  return ""
}

# The tree builder balances the clock gates' branches against the free tree
# only coarsely. Each leaf net whose registers arrive earlier than the
# latest tenth of the top's clk registers gets delay buffers after its
# driver. A second round adds what the first, at the measured stage delay,
# left short.
proc cluster_trim_leaves { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step 30.0
  set target ""
  for { set round 0 } { $round < 2 } { incr round } {
    set leaves [dict create]
    set arrivals {}
    foreach inst [$block getInsts] {
      if { ![string match SDFH* [[$inst getMaster] getName]] || [cluster_clock_port $inst] != "clk" } {
        continue
      }
      set arrival [cluster_pin_arrival $inst CLK]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst $arrival
      lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    if { $target == "" } {
      set target [lindex $arrivals [expr { int(0.9 * [llength $arrivals]) }]]
    }
    set added 0
    set moved {}
    dict for { net_name members } $leaves {
      set values [dict values $members]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set stages [expr { int(round(($target - $mean) / $step)) }]
      if { $stages <= 0 } { continue }
      set net [$block findNet $net_name]
      set driver_box [[[cluster_driver $net] getInst] getBBox]
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set net [[[cluster_insert_delay $net [expr { [$driver_box xMax] + $dbu }] [$driver_box yMin]] findITerm Y] getNet]
        incr added
      }
      lappend moved $members $stages
    }
    estimate_parasitics -placement

    # the measured stage delay sizes the next round
    set gained 0.0
    set stages_total 0
    foreach { members stages } $moved {
      dict for { inst old } $members {
        set gained [expr { $gained + ([cluster_pin_arrival $inst CLK] - $old) / [dict size $members] }]
      }
      incr stages_total $stages
    }
    if { $stages_total } {
      set step [expr { max(5.0, $gained / $stages_total) }]
    }
    utl::info FLW 879 [format "leaf trim %d: %d buffers on %d leaf nets toward %.1f ps, %.1f ps a stage" \
      $round $added [expr { [llength $moved] / 2 }] $target $step]
  }
  global_connect
}

# The partitions' clock branch leaves the clock port beside the tree's root
# and feeds the north and the south pair each from a buffer between them.
# The earlier pair is delayed to the later one. Then either the branch or
# the whole register tree is delayed, so that the partitions' registers, at
# their pin's arrival plus the insertion of their abstract, meet the top's
# registers.
proc cluster_forest_branch { forests insertion } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLUSTER_BRANCH_CELL)]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]

  set root [odb::dbInst_create $block $master forest_clock_root]
  $root setLocation [$port_box xMin] [expr { min([$port_box yMin], [$core yMax] - 2 * [$master getHeight]) }]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block forest_clock]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net

  # one buffer for each row of partitions, between the two clock pins
  set rows [dict create]
  foreach name $forests {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    dict lappend rows [expr { [$box yMin] > [$port_box yMin] / 2 ? "north" : "south" }] $pin
  }
  set branches {}
  dict for { row pins } $rows {
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 / [llength $pins] }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 / [llength $pins] }]
    }
    set buffer [odb::dbInst_create $block $master forest_clock_${row}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $block forest_clock_$row]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    lappend branches $buffer [lmap pin $pins { sta::find_pin [[$pin getInst] getName]/clk }]
  }
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  # the earlier row is delayed to the later one
  set latest 0.0
  foreach { buffer pins } $branches {
    set latest [expr { max($latest, [cluster_mean_arrival $pins]) }]
  }
  foreach { buffer pins } $branches {
    cluster_delay_after $buffer $pins $latest
  }
  set forest_pins [concat {*}[dict values [dict create {*}$branches]]]
  set forest_arrival [cluster_mean_arrival $forest_pins]

  # top registers of clk against the partitions' registers
  set registers {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [cluster_clock_port $inst] == "clk" } {
      lappend registers [sta::find_pin [$inst getName]/CLK]
    }
  }
  set top_arrival [cluster_mean_arrival $registers]
  utl::info FLW 876 [format "top registers %.1f ps, partition pins %.1f ps, partition insertion %.1f ps" \
    $top_arrival $forest_arrival $insertion]

  if { $forest_arrival + $insertion < $top_arrival } {
    cluster_delay_after $root $forest_pins [expr { $top_arrival - $insertion }]
  } else {
    # the register tree's root is moved behind a delay buffer of its own
    set root_box [$root getBBox]
    set delay [cluster_insert_delay $port_net [$root_box xMax] [$root_box yMin]]
    # the partition branch stays on the port net
    [$root findITerm A] disconnect
    [$root findITerm A] connect $port_net
    estimate_parasitics -placement
    cluster_delay_after $delay $registers [expr { $forest_arrival + $insertion }]
  }
  # the top's delay buffer unloads the port net, which moves the branch
  set forest_arrival [cluster_mean_arrival $forest_pins]
  set top_arrival [cluster_mean_arrival $registers]
  if { $forest_arrival + $insertion < $top_arrival } {
    cluster_delay_after $root $forest_pins [expr { $top_arrival - $insertion }]
  }
  utl::info FLW 877 [format "top registers %.1f ps, partition pins %.1f ps after balancing" \
    [cluster_mean_arrival $registers] [cluster_mean_arrival $forest_pins]]
  global_connect
}

# the top's own chains, from the scan input buffers to the scan outputs,
# which may have output and repair buffers in front
proc cluster_scan_chains { } {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 16 } { $chain <= 23 } { incr chain } {
    set head [$block findNet "scan_in_buffered_$chain"]
    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $head == "NULL" || $port == "NULL" } {
      utl::error FLW 880 "chain $chain has no scan input buffer or output"
    }
    # back from the port through output and repair buffers to the last QN
    set tail $port
    set driver [cluster_driver [$port getNet]]
    while { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      set tail [[$driver getInst] findITerm A]
      set driver [cluster_driver [$tail getNet]]
    }
    lappend chains $chain $head $tail
  }
  return $chains
}
