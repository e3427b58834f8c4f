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

# Port registers against the mean of all the clock's registers
# Sign-off holds each port register within 5% of the period of the mean
# arrival of all the clock's registers, at every corner. The leaf trim of the clock-tree
# stage works from placement-estimated wires, and on the routed database of
# cluster-route-6 the 431 registers of u_doc_input's two input stages, behind
# their clock gates and a trim buffer each, came 53.7 to 65.5 ps after that
# mean (64.9 ps at FF). A leaf driver of port registers more than
# ECO_PORT_LATE ps late in some scene loses trim buffers above its registers
# until they are expected within it, and the tree cells above them that clock
# only such registers, up to their clock gate, take the SLVT cell of their
# own footprint, which needs no new wire.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set scenes [sta::scenes]
set slow_scene [lindex $scenes 0]
# each scene's lateness of a leaf driver's port registers, and the ratio of
# each scene's mean arrival to the slow one's, which scales a stage's delay
set late_drivers [dict create]
set ratios [dict create]
dict for { clock pins } $latencies {
  set means [dict create]
  foreach scene $scenes {
    set times {}
    dict for { pin corners } $pins {
      lappend times [sta::time_sta_ui [dict get $corners $scene]]
    }
    dict set means $scene [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  dict for { pin corners } $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || ![dict exists $port_registers [$inst getName]] } { continue }
    set late [dict create]
    set worst -1e9
    foreach scene $scenes {
      set value [expr { [sta::time_sta_ui [dict get $corners $scene]] - [dict get $means $scene] }]
      dict set late $scene $value
      set worst [expr { max($worst, $value) }]
    }
    if { $worst <= $::env(ECO_PORT_LATE) } { continue }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set name [[$iterm getInst] getName]
      if { [dict exists $late_drivers $name] } {
        dict for { scene value } [dict get $late_drivers $name] {
          dict set late $scene [expr { max($value, [dict get $late $scene]) }]
        }
      }
      dict set late_drivers $name $late
      foreach scene $scenes {
        dict set ratios $name $scene [expr { [dict get $means $scene] / [dict get $means $slow_scene] }]
      }
    }
  }
}

proc eco_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

# The trim buffers (clock_delay_*) from a leaf driver up, each alone on the
# net above the next, are taken out from the top down while the registers
# would still be late in some scene. A stage counts its delay at the slow
# corner, up to the next stage's input or the registers' mean clock arrival,
# scaled to each scene.
set bypassed 0
set swapped 0
set leaf_drivers {}
dict for { name late } $late_drivers {
  set driver [$block findInst $name]
  set registers [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
    expr { [eco_clock_register_pin $iterm] ? $iterm : [continue] } }]
  set register_arrival [expr { [tcl::mathop::+ {*}[lmap iterm $registers {
    cluster_pin_arrival [$iterm getInst] CLK }]] / [llength $registers] }]
  set chain {}
  set cell $driver
  set next_arrival $register_arrival
  while { $cell ne "" && [string match clock_delay_* [$cell getName]] } {
    set cell_arrival [cluster_pin_arrival $cell A]
    set chain [linsert $chain 0 [list $cell [expr { $next_arrival - $cell_arrival }]]]
    set next_arrival $cell_arrival
    set above [eco_clock_driver [[$cell findITerm A] getNet]]
    if { $above eq "" || [llength [[[$cell findITerm A] getNet] getITerms]] != 2 } { break }
    set cell $above
  }
  set removed 0.0
  foreach stage $chain {
    lassign $stage cell delay
    set worst -1e9
    foreach scene $scenes {
      set worst [expr { max($worst, [dict get $late $scene] - $removed * [dict get $ratios $name $scene]) }]
    }
    if { $worst <= $::env(ECO_PORT_LATE) } { break }
    set upstream [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    [$cell findITerm A] disconnect
    [$cell findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    set removed [expr { $removed + $delay }]
    incr bypassed
  }
  lappend leaf_drivers [eco_clock_driver [[lindex $registers 0] getNet]]
  utl::info FLW 894 [format "%s: port registers up to %.1f ps late at %s, %.1f ps of trim buffers taken out" \
    $name [dict get $late $slow_scene] $slow_scene $removed]
}

# registers in the clock fan-out of a tree cell
proc eco_clock_cone { inst } {
  set registers {}
  set output [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } { return {} }
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [eco_clock_register_pin $iterm] } {
      lappend registers [[$iterm getInst] getName]
    } else {
      lappend registers {*}[eco_clock_cone [$iterm getInst]]
    }
  }
  return $registers
}

# Each late leaf driver, and every tree cell above it up to and with its clock
# gate whose registers are all late port registers, takes the SLVT cell of
# its footprint.
set late_registers [dict create]
foreach driver $leaf_drivers {
  foreach name [eco_clock_cone $driver] { dict set late_registers $name 1 }
}
set faster [dict create]
foreach driver $leaf_drivers {
  set cell $driver
  while { $cell ne "" } {
    set all_late 1
    foreach name [eco_clock_cone $cell] {
      if { ![dict exists $late_registers $name] } { set all_late 0 ; break }
    }
    if { !$all_late } { break }
    dict set faster [$cell getName] $cell
    if { [string match ICG* [[$cell getMaster] getName]] } { break }
    set input [$cell findITerm A]
    set cell ""
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      foreach iterm [[$input getNet] getITerms] {
        if { [$iterm isOutputSignal] } { set cell [$iterm getInst] }
      }
    }
  }
}
dict for { name cell } $faster {
  set fast [$db findMaster [regsub {_ASAP7_75t_[LR]$} [[$cell getMaster] getName] _ASAP7_75t_SL]]
  if { $fast ne "NULL" && $fast ne [$cell getMaster] } {
    $cell swapMaster $fast
    incr swapped
  }
}
utl::info FLW 894 "[dict size $late_drivers] late leaf drivers of port registers: $bypassed trim buffers taken out, $swapped tree cells to SLVT"

