# useful skew on the routed partition
# Setup repair on the routed database cannot shorten cycle A, whose SRAM
# read, 96-to-1 select and fan-out are sized already: forest-route-6 kept
# -6.5 ps there after its ECO stage, with the capture registers' leaf 11 ps
# after the node SRAM's clock. A leaf net whose registers capture setup
# misses gets delay buffers of ECO_SKEW_CELL after its driver, one for each
# ECO_SKEW_STEP ps of its worst miss, as many as every path that those
# registers launch allows with ECO_SKEW_MARGIN ps to spare, and setup repair
# takes the rest. Hold repair follows. One buffer at most, and none for a
# miss larger than its delay, left lane 1's feature leaf (-20.2 ps) short in
# forest-route-8: sign-off missed by 4.6 ps there undelayed and by 0.5 ps
# with one buffer. Leaves that clock a port register are left alone, since
# the port budgets count from the mean of the registers and sign-off holds
# each port register within 5% of the period of it: two buffers on lane 4's
# sum registers put one 51.1 ps off.
set block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster $::env(ECO_SKEW_CELL)]
sta::worst_slack_cmd max

proc eco_skew_slack { pin_name } {
  set pin [sta::find_pin $pin_name]
  if { $pin == "NULL" } { return 1e9 }
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack > 1e6 } { return 1e9 }
  return $slack
}

# registers that take a functional input port or drive a functional output
# port; scan_en reaches every register and is held in func, and the scan
# ports' registers are timed in shift at 100 MHz
set port_registers [dict create]
set inputs [lmap port [all_inputs -no_clocks] { expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
set outputs [lmap port [all_outputs] { expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst != "NULL" } { dict set port_registers [$inst getName] 1 }
}
if { ![dict size $port_registers] } {
  utl::error FLW 907 "no port registers found"
}

set leaves [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set name [$inst getName]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if { [dict exists $port_registers $name] } { dict set kept $leaf 1 }
  if { [eco_skew_slack $name/D] >= 0 } { continue }
  dict set leaves $leaf 1
}
foreach leaf [dict keys $kept] {
  if { [dict exists $leaves $leaf] } {
    utl::warn FLW 906 "$leaf clocks port registers and is not delayed"
    dict unset leaves $leaf
  }
}

set delayed 0
foreach net_name [dict keys $leaves] {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } elseif { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  if { $driver eq "" } { continue }
  set capture 1e9
  set launch 1e9
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    if { ![string match SDFH* [[[$iterm getInst] getMaster] getName]] } { continue }
    set capture [expr { min($capture, [eco_skew_slack $name/D]) }]
    set launch [expr { min($launch, [eco_skew_slack $name/QN]) }]
  }
  set step $::env(ECO_SKEW_STEP)
  set count [expr { min(int(ceil(-$capture / double($step))), \
    int(floor(($launch - $::env(ECO_SKEW_MARGIN)) / double($step)))) }]
  if { $count < 1 } {
    utl::warn FLW 906 [format "%s: capture %.1f ps, launch %.1f ps, no room for a %s ps delay" \
      $net_name $capture $launch $step]
    continue
  }
  set box [[$driver getInst] getBBox]
  set feed $net
  for { set k 0 } { $k < $count } { incr k } {
    set index [incr ::eco_skew_count]
    set buffer [odb::dbInst_create $block $skew_master eco_skew_$index]
    set output [odb::dbNet_create $block eco_skew_${index}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  incr delayed
  utl::info FLW 906 [format "%s: %d loads delayed by %d %s, capture %.1f ps, launch %.1f ps" \
    $net_name [llength $loads] $count [$skew_master getName] $capture $launch]
}
utl::info FLW 906 "$delayed leaf nets delayed for setup"
