# A database's written SDC doesn't load the port-budget procedures, which
# the clock figures use.
if { [info commands ::clock_arrival::latencies] == "" } {
  source /opt/signoff/sdc.tcl
}

# Stage report in the open session, with the parasitics already estimated or
# read: cells, area, slack in each scene, clock arrival at the registers, at
# the port registers and at the macros, and the worst paths.
proc stage_report { file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $file w]

  # cells
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set hold_buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [is_physical_only_master $master] } { continue }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match hold* [lindex [split [$inst getName] /] end]] } { incr hold_buffers }
    if { [string match clkbuf* [$inst getName]] } { incr clock_buffers }
  }
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] / double($dbu) / $dbu }]
  puts $report [format "cells: %d standard cells, %.1f um2, SRAMs %.1f um2" $cells $cell_area $macro_area]
  puts $report [format "utilization: %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
  puts $report "hold buffers: $hold_buffers"
  puts $report "clock tree buffers: $clock_buffers"

  # slack
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      puts $report [format "%s %s: worst slack %.1f ps, tns %.1f ps" \
        [expr { $side == "max" ? "setup" : "hold" }] $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  # clock arrival at the registers, as the port budgets measure it
  # Scan ports reach every register, so only the functional ports count.
  set inputs [lmap port [all_inputs -no_clocks] {
    expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
  set outputs [lmap port [all_outputs] {
    expr { [string match scan_* [get_full_name $port]] ? [continue] : $port } }]
  set port_cells {}
  foreach cell [concat \
      [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
      [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for { clock pins } $latencies {
    set all {}
    set ports {}
    dict for { pin corners } $pins {
      set port [dict exists $port_cells [sta::get_full_name [$pin instance]]]
      dict for { corner time } $corners {
        dict lappend all $corner [sta::time_sta_ui $time]
        if { $port } { dict lappend ports $corner [sta::time_sta_ui $time] }
      }
    }
    dict for { corner values } $all {
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      puts $report [format "clock %s %s: %d registers, insertion %.1f mean, %.1f to %.1f ps, skew %.1f ps" \
        $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] \
        [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
      if { ![dict exists $ports $corner] } { continue }
      set values [dict get $ports $corner]
      set off 0.0
      foreach value $values { set off [expr { max($off, abs($value - $mean)) }] }
      puts $report [format "clock %s %s port registers: %d, %.1f to %.1f ps, skew %.1f ps, %.1f ps from the mean" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] $off]
    }
  }

  # clock pins of SRAMs and partitions
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set pin [sta::find_pin [$inst getName]/clk]
    puts $report [format "%s/clk: arrival %.1f ps late, %.1f ps early" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}
