# Clock insertion at one corner (the session loads one): CLOCK_REPORT_ODB with
# CLOCK_REPORT_SDC, and CLOCK_REPORT_SPEF where given. The report goes to
# CLOCK_REPORT_FILE and any failure ends the session with status 1.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set corner [dict get {WC SS BC FF TC TT} $corner]
set design [file tail $::env(CLOCK_REPORT_ODB)]
set report [open $::env(CLOCK_REPORT_FILE) w]
set failures {}

proc out { text } {
  puts $::report $text
  puts $text
}

proc fail { message } {
  lappend ::failures $message
  out "FAIL: $message"
}

proc finish { } {
  out "clock report $::design $::corner: [expr { [llength $::failures] ? "FAIL" : "PASS" }]"
  close $::report
  exit [expr { [llength $::failures] ? 1 : 0 }]
}

proc summary { values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $mean $high [expr { $high - $low }]]
}

# design
foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_SDC} {
  if { ![file readable $::env($name)] } {
    fail "cannot read $::env($name)"
    finish
  }
}
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) != "" } {
  if { ![file readable $::env(CLOCK_REPORT_SPEF)] } {
    fail "cannot read $::env(CLOCK_REPORT_SPEF)"
    finish
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "extracted, [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set design [$block getName]
out "$design at $corner, [file tail $::env(CLOCK_REPORT_ODB)], parasitics $parasitics"
out "arrival: late, rising edge, in ps"

# The arrivals of an ideal clock are all zero and would pass every window, so
# an ideal clock or a register on the clock port's own net stops the report.
if { ![llength [all_clocks]] } {
  fail "no clock in [file tail $::env(CLOCK_REPORT_SDC)]"
  finish
}
set port_nets {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    fail "clock [get_name $clock] is ideal, so the database has no clock tree to measure"
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      dict set port_nets [[$bterm getNet] getName] [get_name $clock]
    }
  }
}
if { [llength $failures] } { finish }

# registers, by the clock at their clock pin
set registers [dict create]
set arrival [dict create]
set unclocked 0
set on_port 0
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } { continue }
  set iterm [$inst findITerm CLK]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [dict exists $port_nets [[$iterm getNet] getName]] } {
    incr on_port
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if { ![llength $clocks] } {
    incr unclocked
    continue
  }
  dict lappend registers [get_name [lindex $clocks 0]] $inst
  dict set arrival $inst [get_property $pin arrival_max_rise]
}
if { ![dict size $registers] } {
  fail "no clocked register found"
  finish
}
if { $on_port } {
  fail "$on_port registers sit on a clock port's net, so the tree is not built"
}
if { $unclocked } {
  out "registers without a clock: $unclocked"
}

# port registers
# Scan ports reach every register, so only the functional ports count.
set inputs [lmap port [all_inputs -no_clocks] {
  expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
set outputs [lmap port [all_outputs] {
  expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
set port_cells [dict create]
foreach cell [concat \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

out ""
out [format "%-6s %-16s %6s %8s %8s %8s %8s %10s" clock group count min mean max skew "off mean"]
set port_means [dict create]
dict for { clock insts } $registers {
  set all {}
  set ports {}
  foreach inst $insts {
    set time [dict get $arrival $inst]
    lappend all $time
    if { [dict exists $port_cells [get_full_name [[sta::find_pin [$inst getName]/CLK] instance]]] } {
      lappend ports $time
    }
  }
  lassign [summary $all] low mean high skew
  out [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock registers [llength $all] $low $mean $high $skew]
  if { ![llength $ports] } {
    fail "clock $clock has no port registers"
    continue
  }
  lassign [summary $ports] low mean high skew
  set off [expr { max($high - $mean, $mean - $low) }]
  out [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock "port registers" [llength $ports] \
    $low $mean $high $skew $off]
  dict set port_means $clock $mean
}

# SRAM clocks against their lane's registers
# A lane is the path up to the instance whose name holds "lane", and its
# registers are every register below that instance. The window applies only
# where CLOCK_REPORT_SRAM_LEAD gives one.
set lead_window {}
if { [info exists ::env(CLOCK_REPORT_SRAM_LEAD)] } {
  set lead_window $::env(CLOCK_REPORT_SRAM_LEAD)
}
set srams 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm clk] == "NULL" } { continue }
  if { ![regexp {^(.*lane[^/]*/)} [$inst getName] -> lane] } { continue }
  if { !$srams } {
    out ""
    out "SRAM clock lead over the lane's registers[expr { [llength $lead_window] ? \
      ", allowed [join $lead_window { to }] ps" : "" }]"
  }
  incr srams
  set times {}
  dict for { clock insts } $registers {
    foreach register $insts {
      if { [string first $lane [$register getName]] == 0 } { lappend times [dict get $arrival $register] }
    }
  }
  if { ![llength $times] } {
    fail "[$inst getName] has no registers in its lane"
    continue
  }
  set lane_mean [lindex [summary $times] 1]
  set sram_arrival [get_property [sta::find_pin [$inst getName]/clk] arrival_max_rise]
  set lead [expr { $lane_mean - $sram_arrival }]
  out [format "  %-44s %8.1f  lane %8.1f  lead %6.1f" [$inst getName] $sram_arrival $lane_mean $lead]
  if { [llength $lead_window] } {
    lassign $lead_window lead_min lead_max
    if { $lead < $lead_min || $lead > $lead_max } {
      fail [format "%s leads its lane by %.1f ps" [$inst getName] $lead]
    }
  }
}
if { [llength $lead_window] && !$srams } {
  fail "no SRAM with a lane found"
}

# hardened blocks against the top's port registers
# CLOCK_REPORT_BLOCKS pairs a block's master with its own clock report at
# this corner, whose port-register mean is the block's insertion.
if { [info exists ::env(CLOCK_REPORT_BLOCKS)] && $::env(CLOCK_REPORT_BLOCKS) != "" } {
  set window $::env(CLOCK_REPORT_BLOCK_WINDOW)
  out ""
  out "block port registers against the top's port registers, allowed +-$window ps"
  foreach { master file } $::env(CLOCK_REPORT_BLOCKS) {
    set insertion [dict create]
    if { [file readable $file] } {
      set channel [open $file]
      set lines [split [read $channel] "\n"]
      close $channel
      if { ![string match "* at $corner,*" [lindex $lines 0]] } {
        fail "$file is not a report at $corner"
        continue
      }
      foreach line $lines {
        if { [regexp {^(\S+)\s+port registers\s+\d+\s+\S+\s+(\S+)} $line -> clock mean] } {
          dict set insertion $clock $mean
        }
      }
    }
    if { ![dict size $insertion] } {
      fail "no port-register figures for $master in $file"
      continue
    }
    set placed 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] != $master } { continue }
      incr placed
      set clock_pins 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [get_property $pin clocks]
        if { ![llength $clocks] } { continue }
        incr clock_pins
        set clock [get_name [lindex $clocks 0]]
        if { ![dict exists $insertion $clock] || ![dict exists $port_means $clock] } {
          fail "no port-register mean of clock $clock for [$inst getName]"
          continue
        }
        set pin_arrival [get_property $pin arrival_max_rise]
        set inside [expr { $pin_arrival + [dict get $insertion $clock] }]
        set offset [expr { $inside - [dict get $port_means $clock] }]
        out [format "  %-12s pin %8.1f  + block %8.1f  = %8.1f  top %8.1f  offset %+6.1f" [$inst getName] \
          $pin_arrival [dict get $insertion $clock] $inside [dict get $port_means $clock] $offset]
        if { abs($offset) > $window } {
          fail [format "%s port registers lie %+.1f ps from the top's" [$inst getName] $offset]
        }
      }
      if { !$clock_pins } {
        fail "no clock reaches [$inst getName]"
      }
    }
    if { !$placed } {
      fail "no instance of $master"
    }
  }
}

finish
