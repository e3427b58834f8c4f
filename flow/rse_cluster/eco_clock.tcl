set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLUSTER_BRANCH_CELL)]

# A delay buffer (BUFx4) that the leaf trim left driving a leaf net of
# registers takes the tree's cell. The clock-tree stage of cluster-route-2
# left 290 of them, with up to 138 ps of clock-pin slew at SS. Delays put
# ahead of the leaf driver instead took that stage's skew from 133 to 158 ps
# and global-route setup from +1.4 to -42.6 ps (cluster-route-3).
set resized 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(CLUSTER_DELAY_CELL) } { continue }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { continue }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } { incr registers }
  }
  if { $registers > 4 } {
    $inst swapMaster $master
    incr resized
  }
}
utl::info FLW 890 "$resized clock leaf drivers resized to [$master getName]"

# Leaf nets that reach a few far registers give those clock pins a slow edge:
# a tree buffer beside its 16 registers drove two of them 112 ps at TT through
# the wire alone (the global route of cluster-route-6, u_doc_input's FIFO
# entries). The registers whose clock pin is slower than ECO_CLOCK_SLEW ps at
# the slow corner get a buffer of the tree's cell of their own. The slow
# register farthest from the net's driver seeds a group of the net's
# registers within ECO_CLOCK_NEAR um of it, with a buffer at the group's
# centre, until every slow register has one. (One buffer at the centre of
# all the slow registers stood beside the driver where they lay on both
# sides of it, and left a clock pin at 93 ps at TT: cluster-route-6's ECO
# stage.) A group that holds a port register takes its buffer's input from
# the net above the leaf driver, where that driver is a buffer, so that the
# new stage does not make the port registers late: the first split buffer
# put a u_doc_input input register 83 ps after the mean at SS (the same
# run). Timing repair follows.
proc eco_clock_register_pin { iterm } {
  set name [[[$iterm getInst] getMaster] getName]
  expr { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} $name] }
}
proc eco_clock_driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

if { [info commands ::clock_arrival::latencies] == "" } {
  source /opt/signoff/sdc.tcl
}
source $::env(CLUSTER_FLOW)/clock_tree.tcl
# Sign-off counts a register as a port register in the functional mode
# too where a scan port reaches it, such as the first register of a chain
# (u_doc_input/g_fifo[5].data[16] from scan_in[18] in cluster-route-6's ECO
# stage), so those join the functional port registers here.
set port_registers [cluster_functional_port_registers]
set scan_inputs [lmap port [all_inputs -no_clocks] {
  expr { [string match scan_in* [get_full_name $port]] ? $port : [continue] } }]
set scan_outputs [lmap port [all_outputs] {
  expr { [string match scan_out* [get_full_name $port]] ? $port : [continue] } }]
foreach cell [concat \
    [get_fanout -from $scan_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $scan_outputs -startpoints_only -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst != "NULL" } { dict set port_registers [$inst getName] 1 }
}

set limit $::env(ECO_CLOCK_SLEW)
set near [expr { $::env(ECO_CLOCK_NEAR) * [$block getDbUnitsPerMicron] }]
set split 0
set moved 0
set split_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set registers [lmap iterm [$net getITerms] { expr { [eco_clock_register_pin $iterm] ? $iterm : [continue] } }]
  set pending {}
  foreach iterm $registers {
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    if { [get_property $pin slew_max] > $limit } { lappend pending $iterm }
  }
  if { ![llength $pending] } { continue }
  set driver_pin [eco_clock_driver_pin $net]
  if { $driver_pin eq "" } { continue }
  lassign [$driver_pin getAvgXY] found dx dy
  # the net above a leaf buffer
  set upstream ""
  set driver [$driver_pin getInst]
  if { [[$driver getMaster] getName] eq [$master getName] || [string match BUF* [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    if { $input ne "NULL" && [$input getNet] ne "NULL" } { set upstream [$input getNet] }
  }
  set remaining $registers
  incr split_nets
  while { [llength $pending] } {
    set seed ""
    set far -1
    foreach iterm $pending {
      lassign [$iterm getAvgXY] found px py
      set distance [expr { abs($px - $dx) + abs($py - $dy) }]
      if { $distance > $far } { set far $distance ; set seed $iterm }
    }
    lassign [$seed getAvgXY] found sx sy
    set group {}
    set others {}
    foreach iterm $remaining {
      lassign [$iterm getAvgXY] found px py
      if { $iterm eq $seed || abs($px - $sx) + abs($py - $sy) <= $near } {
        lappend group $iterm
      } else {
        lappend others $iterm
      }
    }
    set remaining $others
    set pending [lmap iterm $pending { expr { [lsearch -exact $group $iterm] >= 0 ? [continue] : $iterm } }]
    set x 0
    set y 0
    set ports 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
      if { [dict exists $port_registers [[$iterm getInst] getName]] } { incr ports }
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set source $net
    if { $ports && $upstream ne "" } { set source $upstream }
    set buffer [odb::dbInst_create $block $master eco_clock_split_$split]
    set branch [odb::dbNet_create $block eco_clock_split_net_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 893 [format "%s: %d of %d registers (%d port registers) on eco_clock_split_%d, fed from %s, %.1f um from the driver" \
      [$net getName] [llength $group] [llength $registers] $ports $split [$source getName] \
      [expr { (abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron]) }]]
    incr split
    incr moved [llength $group]
  }
}
utl::info FLW 893 "$split_nets clock leaf nets split by $split buffers, $moved registers on the new branches"
