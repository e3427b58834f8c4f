# useful skew on the routed partition
# Setup repair on the routed database cannot shorten cycle A, whose SRAM
# read, 96-to-1 select and fan-out are sized already: forest-route-6 kept
# -6.5 ps there after its ECO stage, with the capture registers' leaf 11 ps
# after the node SRAM's clock. A leaf net whose registers capture setup
# misses gets one delay buffer of ECO_SKEW_CELL after its driver, when every
# path that those registers launch keeps ECO_SKEW_MARGIN ps more than the
# buffer's delay. Hold repair follows.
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

set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set name [$inst getName]
  if { [eco_skew_slack $name/D] >= 0 } { continue }
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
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
  if { $launch < $step + $::env(ECO_SKEW_MARGIN) || -$capture > $step } {
    utl::warn FLW 906 [format "%s: capture %.1f ps, launch %.1f ps, no room for a %s ps delay" \
      $net_name $capture $launch $step]
    continue
  }
  set index [incr ::eco_skew_count]
  set buffer [odb::dbInst_create $block $skew_master eco_skew_$index]
  set output [odb::dbNet_create $block eco_skew_${index}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr delayed
  utl::info FLW 906 [format "%s: %d loads delayed by %s, capture %.1f ps, launch %.1f ps" \
    $net_name [llength $loads] [$skew_master getName] $capture $launch]
}
utl::info FLW 906 "$delayed leaf nets delayed for setup"
