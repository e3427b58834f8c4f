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
# made again under a new name at its new place, on the same nets, with the
# same cell unless another is named.
proc eco_recreate_at { inst name x y { master "" } } {
  set block [ord::get_db_block]
  if { $master eq "" } { set master [$inst getMaster] }
  set copy [odb::dbInst_create $block $master $name]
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

# Partition ports outside their budgets
# The partition's constraints promise each port group a budget counted from
# its reference register, the one nearest its registers' mean clock arrival:
# an input arrives at most its budget after that register's clock, and an
# output may arrive as late as its budget. The top's own checks see only the
# partition's timing view, in which the boundary paths of release 1.2 met
# with room, while flat timing of that release put u_forest1/rst_n 262.6 ps
# after the reference against 180 ps, the scan inputs of u_forest0 and
# u_forest1 at 450.2 and 459.5 ps and a scan output of u_forest0 at 444.9 ps,
# against half the period. Repair had placed their top cells off the run:
# rst_n's reset copy drove a scan load beside its inverter, whose two
# repeaters stood 30 um west and 32 um south of the 28 um straight run to
# the pin, and the scan ports' repeaters were BUFx3 and BUFx4 cells on wires
# of 119 to 185 um. Each port figure is measured here as flat timing measures
# it, at the slow corner, from the partition's clock pin arrival and the
# reference latency that its view holds. The top cells of the worst path of
# every port within ECO_BUDGET_MARGIN ps of its budget, or beyond it, are
# made again at even steps along the path's run, first along its longer
# axis, clear of the macros. Buffers become ECO_BUDGET_BUFFER, further such
# buffers are added so that no step is longer than ECO_BUDGET_SPAN um, and
# buffers beyond that need are taken out (the 28 um run of rst_n needs none
# and keeps only its inverter). The other loads of each cell's output, and of a register that starts the
# path, go behind a buffer beside it. A cell beside a chip port, or after a
# partition output, keeps its place and cell.
proc eco_budget_read { file } {
  if { ![file readable $file] } { utl::error FLW 960 "cannot read $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
set budget_text [eco_budget_read $::env(ECO_BUDGET_SDC)]
set budget_period [get_property [get_clocks clk] period]
set budgets [dict create]
foreach key { feature_input_max reset_input_max scan_input_max result_output_max scan_output_max } {
  if { ![regexp -line "^set $key +(\\S.*)\$" $budget_text -> value] } {
    utl::error FLW 960 "no $key in $::env(ECO_BUDGET_SDC)"
  }
  set value [string trim $value]
  if { [regexp {^\[expr \{([0-9.]+) \* \$clock_period\}\]$} $value -> factor] } {
    dict set budgets $key [expr { $factor * $budget_period }]
  } elseif { [string is double -strict $value] } {
    dict set budgets $key $value
  } else {
    utl::error FLW 960 "cannot read $key = $value in $::env(ECO_BUDGET_SDC)"
  }
}
if { ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $budget_text -> budget_uncertainty] } {
  utl::error FLW 960 "no setup uncertainty in $::env(ECO_BUDGET_SDC)"
}
set reference_text [eco_budget_read [file rootname $::env(FOREST_LIB_SLOW)].reference]
foreach key { corner late_ps early_ps } {
  if { ![regexp -line "^$key (\\S+)\$" $reference_text -> value] } {
    utl::error FLW 960 "no $key in [file rootname $::env(FOREST_LIB_SLOW)].reference"
  }
  set budget_reference($key) $value
}

# latest or earliest rising arrival at a pin in the slow corner, in ps
proc eco_budget_clock_arrival { pin_name min_max } {
  sta::worst_slack_cmd $min_max
  set pin [sta::find_pin $pin_name]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne $::budget_reference(corner) } { continue }
    set time [sta::time_sta_ui [$path arrival]]
    if { $found eq "" || ($min_max eq "max" ? $time > $found : $time < $found) } { set found $time }
  }
  $paths finish
  if { $found eq "" } { utl::error FLW 960 "no $::budget_reference(corner) clock arrival at $pin_name" }
  return $found
}

# a port's figure against its budget, in ps; "" where the pin is not timed
proc eco_budget_figure { instance pin_name direction } {
  set pin [sta::find_pin $pin_name]
  if { $direction eq "in" } {
    set arrival -1e30
    foreach edge { rise fall } {
      set time [get_property $pin arrival_max_$edge]
      if { [string is double -strict $time] && abs($time) < 1e20 } { set arrival [expr { max($arrival, $time) }] }
    }
    if { $arrival < -1e20 } { return "" }
    return [expr { $arrival - [eco_budget_clock_arrival $instance/clk max] - $::budget_reference(late_ps) }]
  }
  set required 1e30
  foreach edge { rise fall } {
    set time [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if { ![string is double -strict $time] || ![string is double -strict $slack] || abs($slack) > 1e20 } { continue }
    set required [expr { min($required, $time + $slack) }]
  }
  if { $required > 1e20 } { return "" }
  set early [expr { [eco_budget_clock_arrival $instance/clk min] + $::budget_reference(early_ps) }]
  return [expr { $early + $::budget_period - $::budget_uncertainty - $required }]
}

# a path point's place in DBU: a cell's centre, a partition pin's own
# place, a chip port's centre
proc eco_budget_location { pin } {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst eq "NULL" } {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } elseif { [[$inst getMaster] isBlock] } {
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] ok x y
    return [list $x $y]
  } else {
    set box [$inst getBBox]
  }
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# A place inside a macro, or its halo, goes to the nearest edge of the two
# that keep it clear of every macro.
set budget_macros {}
set budget_halo [expr { round(($::env(MACRO_ROWS_HALO_X) + 0.5) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend budget_macros [list [expr { [$box xMin] - $budget_halo }] [expr { [$box yMin] - $budget_halo }] \
      [expr { [$box xMax] + $budget_halo }] [expr { [$box yMax] + $budget_halo }]]
  }
}
proc eco_budget_inside { x y } {
  foreach box $::budget_macros {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } { return $box }
  }
  return ""
}
proc eco_budget_clear { x y } {
  set box [eco_budget_inside $x $y]
  if { $box eq "" } { return [list $x $y] }
  lassign $box x0 y0 x1 y1
  set options [lsort -integer -index 0 [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
    [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]]
  foreach option $options {
    lassign $option distance cx cy
    if { [eco_budget_inside $cx $cy] eq "" } { return [list $cx $cy] }
  }
  utl::warn FLW 960 "no place clear of the macros near ($x, $y)"
  return [list $x $y]
}

# the other input loads of a net behind a buffer beside the cell at x y
set budget_branches 0
proc eco_budget_isolate { net keep x y } {
  global db
  set block [ord::get_db_block]
  set others [lmap load [$net getITerms] {
    expr { [$load isInputSignal] && [$load getInst] ne $keep ? $load : [continue] } }]
  if { ![llength $others] } { return "" }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CLUSTER_OUTPUT_BUFFER)] eco_budget_branch_$::budget_branches]
  set branch [odb::dbNet_create $block eco_budget_branch_net_$::budget_branches]
  incr ::budget_branches
  foreach load $others {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $branch
}

# A buffer taken out: its loads move to its input net, which is returned,
# or NULL where its output is a chip port's net.
proc eco_budget_bypass { cell } {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] } { return "NULL" }
  set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return $input
}

# the output net of a cell
proc eco_budget_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return "NULL"
}

set budget_groups {
  features in {feat_valid feat_load feat_data*} feature_input_max
  reset    in {rst_n} reset_input_max
  scan_in  in {scan_en scan_in*} scan_input_max
  results  out {feat_credit score_valid score_data* model_error} result_output_max
  scan_out out {scan_out*} scan_output_max
}
set budget_edits 0
set budget_added 0
set span [expr { $::env(ECO_BUDGET_SPAN) * [$block getDbUnitsPerMicron] }]
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "rse_forest" } { continue }
  set instance [$partition getName]
  foreach { group direction patterns key } $budget_groups {
    set budget [dict get $budgets $key]
    foreach pattern $patterns {
      foreach pin [get_pins $instance/$pattern] {
        set pin_name [get_full_name $pin]
        set figure [eco_budget_figure $instance $pin_name $direction]
        if { $figure eq "" || $figure <= $budget - $::env(ECO_BUDGET_MARGIN) } { continue }
        if { $direction eq "in" } {
          set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        } else {
          set path [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        }
        if { ![llength $path] } {
          utl::warn FLW 960 [format "%s: %.1f ps against %.1f ps, no path" $pin_name $figure $budget]
          continue
        }
        # the path's top cells in order, from its start or the partition
        # output to its end or the partition input
        set points [lmap point [get_property $path points] { get_property $point pin }]
        if { $direction eq "out" } {
          set points [lrange $points [lsearch -exact [lmap point $points { get_full_name $point }] $pin_name] end]
        }
        set start [lindex $points 0]
        set end [lindex $points end]
        set start_inst [sta::sta_to_db_inst [$start instance]]
        set end_inst [sta::sta_to_db_inst [$end instance]]
        set cells {}
        foreach point $points {
          set inst [sta::sta_to_db_inst [$point instance]]
          if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [string match SDFH* [[$inst getMaster] getName]] } { continue }
          if { [lsearch -exact $cells $inst] < 0 } { lappend cells $inst }
        }
        if { ![llength $cells] || [llength [lsearch -all -glob [lmap cell $cells { $cell getName }] eco_budget_*]] } {
          utl::info FLW 960 [format "%s: %.1f ps against %.1f ps, no top cell left to move" $pin_name $figure $budget]
          continue
        }
        # the run's ends: a cell beside a chip port or after a partition
        # output stays and ends the run
        lassign [eco_budget_location $start] ax ay
        lassign [eco_budget_location $end] bx by
        if { $start_inst eq "NULL" || [[$start_inst getMaster] isBlock] } {
          set first [lindex $cells 0]
          set cells [lrange $cells 1 end]
          set box [$first getBBox]
          set ax [$box xMin]
          set ay [$box yMin]
        }
        set end_load [$partition findITerm [get_property $pin lib_pin_name]]
        if { $end_inst eq "NULL" } {
          set last [lindex $cells end]
          set cells [lrange $cells 0 end-1]
          set box [$last getBBox]
          set bx [$box xMin]
          set by [$box yMin]
          set end_load ""
          foreach point [lreverse $points] {
            if { [sta::sta_to_db_inst [$point instance]] eq $last && [get_property $point direction] eq "input" } {
              set end_load [$last findITerm [get_property $point lib_pin_name]]
              break
            }
          }
          if { $end_load eq "" } { utl::error FLW 960 "$pin_name: no input of [$last getName] on its path" }
        } elseif { $direction eq "out" } {
          set end_load [$end_inst findITerm [get_property $end lib_pin_name]]
        }
        set length [expr { abs($bx - $ax) + abs($by - $ay) }]
        # buffers beyond the run's need taken out, further ones added before
        # its end
        set nets {}
        set needed [expr { max(1, int(ceil($length / double($span)))) - 1 }]
        set removed 0
        foreach cell [lreverse $cells] {
          if { [llength $cells] <= $needed } { break }
          if { ![regexp {^BUF} [[$cell getMaster] getName]] } { continue }
          set input [eco_budget_bypass $cell]
          if { $input eq "NULL" } { continue }
          lappend nets $input
          set cells [lsearch -all -inline -not -exact $cells $cell]
          incr removed
        }
        set steps [expr { max([llength $cells] + 1, int(ceil($length / double($span)))) }]
        set added [expr { $steps - 1 - [llength $cells] }]
        for { set index 0 } { $index < $added } { incr index } {
          set net [$end_load getNet]
          set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUDGET_BUFFER)] eco_budget_buffer_${budget_edits}_$index]
          set output [odb::dbNet_create $block eco_budget_net_${budget_edits}_$index]
          $end_load disconnect
          $end_load connect $output
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          lappend cells $buffer
          lappend nets $net $output
          incr budget_added
        }
        # places at even steps, along the longer axis first
        set count [llength $cells]
        set moved {}
        for { set index 0 } { $index < $count } { incr index } {
          set along [expr { double($length) * ($index + 1) / ($count + 1) }]
          set first_x [expr { abs($bx - $ax) >= abs($by - $ay) }]
          set leg [expr { $first_x ? abs($bx - $ax) : abs($by - $ay) }]
          if { $along <= $leg } {
            set x [expr { $first_x ? $ax + ($bx > $ax ? $along : -$along) : $ax }]
            set y [expr { $first_x ? $ay : $ay + ($by > $ay ? $along : -$along) }]
          } else {
            set rest [expr { $along - $leg }]
            set x [expr { $first_x ? $bx : $ax + ($bx > $ax ? $rest : -$rest) }]
            set y [expr { $first_x ? $ay + ($by > $ay ? $rest : -$rest) : $by }]
          }
          lassign [eco_budget_clear [expr { round($x) }] [expr { round($y) }]] x y
          set cell [lindex $cells $index]
          set master ""
          if { [regexp {^BUF} [[$cell getMaster] getName]] } { set master [$db findMaster $::env(ECO_BUDGET_BUFFER)] }
          if { [string match eco_budget_buffer_* [$cell getName]] } {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
          } else {
            set cell [eco_recreate_at $cell eco_budget_cell_${budget_edits}_$index $x $y $master]
          }
          lappend moved $cell
        }
        # other loads behind buffers: those of a register that starts the
        # path, and of each moved cell
        set chain $moved
        if { $start_inst ne "NULL" && [string match SDFH* [[$start_inst getMaster] getName]] } {
          set chain [linsert $chain 0 $start_inst]
        }
        for { set index 0 } { $index < [llength $chain] } { incr index } {
          set cell [lindex $chain $index]
          set output [eco_budget_output $cell]
          if { $output eq "NULL" } { continue }
          lappend nets $output
          foreach iterm [$cell getITerms] {
            if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } { lappend nets [$iterm getNet] }
          }
          set next [lindex $chain [expr { $index + 1 }]]
          if { $next eq "" } { set next [$end_load getInst] }
          set box [$cell getBBox]
          set branch [eco_budget_isolate $output $next [$box xMax] [$box yMin]]
          if { $branch ne "" } { lappend nets $branch }
        }
        eco_late_estimate [lsort -unique $nets]
        utl::info FLW 960 [format "%s: %.1f ps against %.1f ps, %d cells on a %.0f um run (%d added, %d taken out), now %.1f ps" \
          $pin_name $figure $budget $count [expr { $length / double([$block getDbUnitsPerMicron]) }] $added $removed \
          [eco_budget_figure $instance $pin_name $direction]]
        incr budget_edits
      }
    }
  }
}
utl::info FLW 960 "$budget_edits partition ports brought toward their budgets, $budget_added buffers added"
