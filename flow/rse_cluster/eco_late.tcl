# The top's late ECO edits. The ECO stage sources them once the first edits
# (eco_clock.tcl) are in and every net that those edits made or changed is
# estimated from placement, the routed nets keeping their extracted
# parasitics. So each edit here reads the clock as the routed database and
# the first edits leave it: rc1 of release 1.1 measured its port registers
# before the split branches of eco_clock.tcl had any wire, and two of them,
# on branches fed from 91 and 117 um away, came 77.6 and 75.1 ps after the
# clock's mean once routed (73.4 and 70.3 ps at sign-off, against 44.4).

source $::env(COMMON_FLOW)/block_ports.tcl

# New delay buffers take numbers above every clock_delay_ name that the
# routed database had, since the stage tells new cells from kept ones by
# name: a new buffer given the name of one taken out here was locked where
# it was put, over a tap cell, and legalisation stopped (DPL-0033).
set ::cluster_delay_count 0
foreach name [array names start_master] {
  if { [regexp {^clock_delay_([0-9]+)$} $name -> index] && $index > $::cluster_delay_count } {
    set ::cluster_delay_count $index
  }
}

# placement estimate of nets that an edit here made or changed
proc eco_late_estimate { nets } {
  foreach net $nets {
    if { $net eq "NULL" } { continue }
    set iterms [$net getITerms]
    if { ![llength $iterms] } { continue }
    set iterm [lindex $iterms 0]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "NULL" } {
      utl::error FLW 950 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    est::estimate_parasitic_net [$pin net]
  }
}

proc eco_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

# each port register's lateness against the mean of its clock's registers
# in each scene, as a dict of register name to a dict of scene to ps; the
# means go to ::eco_port_means, by register
proc eco_port_lateness { } {
  global port_registers
  set result [dict create]
  set ::eco_port_means [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set scenes [sta::scenes]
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
      dict set result [$inst getName] [dict map { scene time } $corners {
        expr { [sta::time_sta_ui $time] - [dict get $means $scene] } }]
      dict set ::eco_port_means [$inst getName] $means
    }
  }
  return $result
}

proc eco_worst { lateness } {
  tcl::mathfunc::max {*}[dict values $lateness]
}

# Split branches that hold late port registers
# A split buffer whose registers include a port register more than
# ECO_PORT_LATE ps after the mean in some scene takes its input one buffer
# further up the tree, never above a clock gate, and again while one is
# still late, up to three times. Each step starts the branch one buffer's
# delay earlier and keeps its gate. This serves the split buffers of
# eco_clock.tcl, which stay beside their registers, and the port branches
# made below, which move beside the driver of their new input net so that
# the long wire hangs on the branch and not on that driver's other loads.
proc eco_lift_branches { pattern beside } {
  set block [ord::get_db_block]
  set lifted 0
  for { set round 0 } { $round < 3 } { incr round } {
    set lateness [eco_port_lateness]
    set moved 0
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } { continue }
      set late 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if { [dict exists $lateness $name] && [eco_worst [dict get $lateness $name]] > $::env(ECO_PORT_LATE) } {
          set late [expr { max($late, [eco_worst [dict get $lateness $name]]) }]
        }
      }
      if { !$late } { continue }
      set source [[$inst findITerm A] getNet]
      set above [eco_clock_driver $source]
      if { $above eq "" || ![regexp {^(BUF|CLKBUF)} [[$above getMaster] getName]] } { continue }
      set upper [[$above findITerm A] getNet]
      if { $upper eq "NULL" } { continue }
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $upper
      eco_note_if_empty $source
      if { $beside } { eco_place_beside $inst $upper }
      eco_late_estimate [list $source $upper [[$inst findITerm Y] getNet]]
      utl::info FLW 951 [format "%s: port registers %.1f ps late, input from %s (was %s)" \
        [$inst getName] $late [$upper getName] [$source getName]]
      incr moved
      incr lifted
    }
    if { !$moved } { break }
  }
  utl::info FLW 951 "$lifted inputs of $pattern branches moved up the tree"
}

# A net that an edit left with no load keeps its driver, and the router
# stops on the driver's pin, which no guide reaches (DRT-0222 on wire12233
# in the first run of the port branches). Such nets are noted, and their
# buffers go once the branches are done, up the tree while a buffer's
# input net is left with no load in turn.
set ::eco_empty_nets {}
proc eco_note_if_empty { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return }
  }
  if { [llength [$net getBTerms]] } { return }
  lappend ::eco_empty_nets [$net getName]
}
proc eco_remove_empty_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set touched {}
  while { [llength $::eco_empty_nets] } {
    set name [lindex $::eco_empty_nets 0]
    set ::eco_empty_nets [lrange $::eco_empty_nets 1 end]
    set net [$block findNet $name]
    if { $net eq "NULL" } { continue }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] || [llength [$net getBTerms]] } { continue }
    set driver [eco_clock_driver $net]
    if { $driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] } {
      utl::warn FLW 959 "$name has no load and no buffer driving it"
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "NULL" } {
      lappend touched [$input getName]
      eco_note_if_empty $input
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" } { lappend nets $net }
  }
  eco_late_estimate $nets
  utl::info FLW 959 "$removed clock buffers left without a load taken out"
}

# a new tree cell beside the driver of the net that feeds it
proc eco_place_beside { inst net } {
  set box [[eco_clock_driver $net] getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
eco_lift_branches eco_clock_split_* 0

# Leaf drivers of late port registers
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
set scenes [sta::scenes]
set slow_scene [lindex $scenes 0]
# each scene's lateness of a leaf driver's port registers, and the ratio of
# each scene's mean arrival to the slow one's, which scales a stage's delay
set late_drivers [dict create]
set ratios [dict create]
dict for { register late } [eco_port_lateness] {
  if { [eco_worst $late] <= $::env(ECO_PORT_LATE) } { continue }
  set means [dict get $::eco_port_means $register]
  set inst [$block findInst $register]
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

# Port registers still late
# Where no trim buffer is left, the lateness comes from the tree's wire
# repeaters after the clock gate. In release-1.2-rc1 four scan chain ends
# in u_doc_input's first FIFO entry, behind two repeaters at the far end of
# their gate's branch, came 76.5 ps after the mean at sign-off. The port
# registers of a leaf net that are still more than ECO_PORT_LATE ps late
# leave it for a buffer of the tree's cell beside the driver one level up,
# whose wire then skips the leaf driver, and that branch is lifted further
# while they are late. A branch's long wire slows the other loads of the net
# it joins, so registers that this makes late get branches in a second round.
set ::eco_port_branch_count 0
proc eco_port_branches { } {
  global db
  set block [ord::get_db_block]
  set late_leaves [dict create]
  dict for { register late } [eco_port_lateness] {
    if { [eco_worst $late] <= $::env(ECO_PORT_LATE) } { continue }
    set iterm [[$block findInst $register] findITerm CLK]
    if { [string match eco_port_branch_net_* [[$iterm getNet] getName]] } { continue }
    dict lappend late_leaves [[$iterm getNet] getName] $iterm
  }
  set made 0
  dict for { net_name iterms } $late_leaves {
    set net [$block findNet $net_name]
    set driver [eco_clock_driver $net]
    if { $driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] } {
      utl::warn FLW 958 "$net_name: [llength $iterms] late port registers, not driven by a buffer"
      continue
    }
    set source [[$driver findITerm A] getNet]
    set index $::eco_port_branch_count
    incr ::eco_port_branch_count
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLUSTER_BRANCH_CELL)] eco_port_branch_$index]
    set branch [odb::dbNet_create $block eco_port_branch_net_$index]
    $branch setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    eco_note_if_empty $net
    eco_place_beside $buffer $source
    eco_late_estimate [list $net $source $branch]
    utl::info FLW 958 [format "%s: %d late port registers on eco_port_branch_%d, fed from %s" \
      $net_name [llength $iterms] $index [$source getName]]
    incr made
  }
  return $made
}
for { set round 0 } { $round < 2 } { incr round } {
  if { ![eco_port_branches] } { break }
  eco_lift_branches eco_port_branch_* 1
}
utl::info FLW 958 "$::eco_port_branch_count port branches"
eco_remove_empty_buffers

# Setup misses from the routed tree
# The same long tree wires put the clock gates' branches later against the
# register tree's delay chain once routed: in rc1 of release 1.1,
# u_param_sync's registers (behind a clock gate and two trim buffers) came
# 38 ps later than at the tree stage and u_bm25's 22 ps earlier, and the
# three setup misses between them (-23.1 ps) were beyond timing repair.
# Each leaf whose registers capture a miss gets delay buffers after its
# driver, one for each ECO_SKEW_STEP ps of the miss, as many as every path
# that its registers launch allows with ECO_SKEW_MARGIN ps to spare, as the
# tree stage's useful skew does. Where that leaves no room, the leaf that
# launches the worst path into it loses its last trim buffer, if every path
# that its registers capture keeps ECO_SKEW_MARGIN ps plus that buffer's
# delay, in up to three rounds. Leaves of the chip's port registers and of
# the registers at the partitions' ports keep their arrival, which the port
# skew and the partition offsets depend on.
set kept_registers $port_registers
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rse_forest" } { continue }
  foreach register [block_port_registers [$inst getName]] { dict set kept_registers [$register getName] 1 }
}
proc eco_leaf_members { net } {
  lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue] }
  }
}
proc eco_leaf_kept { members } {
  foreach inst $members {
    if { [dict exists $::kept_registers [$inst getName]] } { return 1 }
  }
  return 0
}
proc eco_capture_slack { members } {
  set slack 1e9
  foreach inst $members {
    foreach pin {D SI} { set slack [expr { min($slack, [cluster_slack [$inst getName]/$pin]) }] }
  }
  return $slack
}
proc eco_launch_slack { members } {
  set slack 1e9
  foreach inst $members { set slack [expr { min($slack, [cluster_slack [$inst getName]/QN]) }] }
  return $slack
}
set step $::env(ECO_SKEW_STEP)
set margin $::env(ECO_SKEW_MARGIN)
set delayed 0
set advanced 0
# three rounds, each on the misses that the last one left
for { set round 0 } { $round < 3 } { incr round } {
  set edits [expr { $delayed + $advanced }]
  set miss_leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [cluster_clock_port $inst] ne "clk" } { continue }
    if { min([cluster_slack [$inst getName]/D], [cluster_slack [$inst getName]/SI]) < 0 } {
      dict set miss_leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
  }
  foreach net_name [dict keys $miss_leaves] {
    set net [$block findNet $net_name]
    if { $net eq "NULL" } { continue }
    set members [eco_leaf_members $net]
    set capture [eco_capture_slack $members]
    if { $capture >= 0 } { continue }
    if { ![eco_leaf_kept $members] } {
      set stages [expr { min(int(ceil(-$capture / double($step))), \
        int(floor(([eco_launch_slack $members] - $margin) / double($step)))) }]
      if { $stages > 0 } {
        set driver_box [[[cluster_driver $net] getInst] getBBox]
        set leaf $net
        for { set stage 0 } { $stage < $stages } { incr stage } {
          set buffer [cluster_insert_delay $leaf [$driver_box xMax] [$driver_box yMin]]
          eco_late_estimate [list $leaf [[$buffer findITerm Y] getNet]]
          set leaf [[$buffer findITerm Y] getNet]
        }
        incr delayed
        utl::info FLW 956 [format "%s: capture %.1f ps, %d delay buffers, now %.1f ps" \
          $net_name $capture $stages [eco_capture_slack $members]]
        continue
      }
    }
    # the worst path's launching leaf
    set worst ""
    foreach inst $members {
      foreach pin {D SI} {
        if { [cluster_slack [$inst getName]/$pin] == $capture } { set worst [$inst getName]/$pin }
      }
    }
    set path [find_timing_paths -to [get_pins $worst] -path_delay max -group_path_count 1]
    set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    if { $start eq "NULL" || ![string match SDFH* [[$start getMaster] getName]] } {
      utl::warn FLW 956 "$net_name: capture [format %.1f $capture] ps, no room to delay it and no register launches its worst path"
      continue
    }
    set launch_net [[$start findITerm CLK] getNet]
    set launch_members [eco_leaf_members $launch_net]
    set trim [[cluster_driver $launch_net] getInst]
    set input [[$trim findITerm A] getNet]
    if { [eco_leaf_kept $launch_members] || ![string match clock_delay_* [$trim getName]] } {
      utl::warn FLW 956 [format "%s: capture %.1f ps, no room to delay it, and %s has no trim buffer to take out or clocks kept registers" \
        $net_name $capture [$launch_net getName]]
      continue
    }
    set trim_delay [expr { [cluster_pin_arrival $start CLK] - [cluster_pin_arrival $trim A] }]
    set room [eco_capture_slack $launch_members]
    if { $room < $margin + $trim_delay } {
      utl::warn FLW 956 [format "%s: capture %.1f ps, no room to delay it; %s captures at %.1f ps, short of %.1f ps to take out %s" \
        $net_name $capture [$launch_net getName] $room [expr { $margin + $trim_delay }] [$trim getName]]
      continue
    }
    set trim_name [$trim getName]
    set launch_name [$launch_net getName]
    cluster_remove_delay $trim
    eco_late_estimate [list $input]
    incr advanced
    utl::info FLW 956 [format "%s: capture %.1f ps, %s taken out ahead of %s (%.1f ps), now %.1f ps" \
      $net_name $capture $trim_name $launch_name $trim_delay [eco_capture_slack $members]]
  }
  if { $delayed + $advanced == $edits } { break }
}
utl::info FLW 956 "setup: $delayed capture leaves delayed, $advanced launch leaves advanced"

# Partition inputs with a slow edge
# The partition's views hold each input to the transition of its sign-off
# (63.9 ps at SS). In rc1 of release 1.1 the reset copy's register drove its
# inverter to u_forest1/rst_n and, on the same net, its next scan register
# far away: 269.5 ps at the inverter's input and 68.6 ps at the pin, which
# the resizer does not see from the inverter's output. A partition input
# above the limit less ECO_SLEW_MARGIN percent, driven by an inverter or
# buffer whose input net has other loads, gets a buffer for those loads
# beside the driver, so that the driver's input sees only short wires.
set channel [open $::env(FOREST_LIB_SLOW)]
set limits [lsort -unique [regexp -all -inline {max_transition : [0-9.]+} [read $channel]]]
close $channel
if { [llength $limits] != 1 } {
  utl::error FLW 954 "expected one input transition limit in $::env(FOREST_LIB_SLOW), found: $limits"
}
set input_limit [expr { [lindex [lindex $limits 0] 2] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
set isolated 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rse_forest" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew <= $input_limit } { continue }
    set driver [eco_clock_driver $net]
    if { $driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]] } {
      utl::warn FLW 954 [format "%s/%s: %.1f ps, not driven by an inverter or buffer" \
        [$inst getName] [[$iterm getMTerm] getName] $slew]
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set others [lmap load [$input_net getITerms] {
      expr { [$load isInputSignal] && [$load getInst] ne $driver ? $load : [continue] } }]
    if { ![llength $others] } {
      utl::warn FLW 954 [format "%s/%s: %.1f ps, its driver's input net has no other load" \
        [$inst getName] [[$iterm getMTerm] getName] $slew]
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLUSTER_PORT_BUFFER)] eco_input_isolation_$isolated]
    set branch [odb::dbNet_create $block eco_input_isolation_net_$isolated]
    foreach load $others {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $branch
    set box [$driver getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    eco_late_estimate [list $input_net $branch $net]
    incr isolated
    utl::info FLW 954 [format "%s/%s: %.1f ps, %d other loads of %s behind %s, now %.1f ps" \
      [$inst getName] [[$iterm getMTerm] getName] $slew [llength $others] [$input_net getName] \
      [$buffer getName] [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]]
  }
}
utl::info FLW 954 "$isolated partition inputs isolated from their drivers' other loads"

# Clock gate enables that miss setup
# A clock gate's enable is checked at the gate's own clock pin, about 230 ps
# ahead of the registers at SS, so an enable path has that much less time
# than a register path. In release-1.2-rc1 the enable of u_result_output's
# gate from res_ready missed by 15.3 ps after repair: placement had put the
# port's input buffer and the OR-AND gate beside the result FIFO's pop
# logic, 78 um from the pin and 55 um from the clock gate. The cells of each
# failing enable's worst path are spread along the line from its start to
# the clock gate, and their other loads go behind a buffer beside each, so
# that the long wires hang on the buffers. On rc1's final database this
# took that enable from +1.5 to +40.7 ps.
proc eco_point_location { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst ne "NULL" } {
    set box [$inst getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  }
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
# A kept cell moved here would stay where it is put, since the ECO stage
# legalises only new and reshaped cells, and the first run of this edit
# stopped there (DPL-0033, off the site grid). Each moved cell is therefore
# made again under a new name at its new place, on the same nets.
proc eco_recreate_at { inst name x y } {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    set mterm [[$iterm getMTerm] getName]
    $iterm disconnect
    [$copy findITerm $mterm] connect $net
  }
  odb::dbInst_destroy $inst
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}
set moved_enables 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } { continue }
  set pin_name [$gate getName]/ENA
  set slack [cluster_slack $pin_name]
  if { $slack >= 0 } { continue }
  set path [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1]
  set start [get_property $path startpoint]
  lassign [eco_point_location $start] x0 y0
  set cells {}
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if { $inst eq "NULL" || $inst eq $gate || [string match SDFH* [[$inst getMaster] getName]] } { continue }
    if { [lsearch -exact $cells $inst] < 0 } { lappend cells $inst }
  }
  set box [$gate getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set count [llength $cells]
  set nets {}
  for { set index 0 } { $index < $count } { incr index } {
    set next [expr { $index + 1 < $count ? [lindex $cells [expr { $index + 1 }]] : $gate }]
    set x [expr { $x0 + ($x1 - $x0) * ($index + 1) / ($count + 1) }]
    set y [expr { $y0 + ($y1 - $y0) * ($index + 1) / ($count + 1) }]
    set cell [eco_recreate_at [lindex $cells $index] eco_enable_cell_${moved_enables}_$index $x $y]
    foreach iterm [$cell getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } { lappend nets [$iterm getNet] }
    }
    set output "NULL"
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] } { set output [$iterm getNet] }
    }
    if { $output eq "NULL" } { continue }
    set others [lmap load [$output getITerms] {
      expr { [$load isInputSignal] && [$load getInst] ne $next ? $load : [continue] } }]
    if { ![llength $others] } { continue }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLUSTER_OUTPUT_BUFFER)] eco_enable_branch_${moved_enables}_$index]
    set branch [odb::dbNet_create $block eco_enable_branch_net_${moved_enables}_$index]
    foreach load $others {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr { $x + [[$cell getMaster] getWidth] }] $y
    $buffer setPlacementStatus PLACED
    lappend nets $branch
  }
  eco_late_estimate [lsort -unique $nets]
  incr moved_enables
  utl::info FLW 957 [format "%s: setup %.1f ps, %d cells of its worst path moved toward the clock gate, now %.1f ps" \
    $pin_name $slack $count [cluster_slack $pin_name]]
}
utl::info FLW 957 "$moved_enables clock gate enables moved toward their gates"
