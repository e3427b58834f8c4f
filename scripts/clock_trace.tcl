# Clock path of each pin in CLOCK_TRACE_PINS (a file, one pin a line), from
# the clock port down, with the late rising arrival at every cell input and
# output at the one corner that the session loads, and the late arrival at
# the clock pin of every top register at each partition's ports (written to
# CLOCK_TRACE_REGISTERS). Run through the top's flow, as the clock report
# is:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/rse_cluster/config.mk \
#     WORK_HOME=... FLOW_VARIANT=base FOREST_VIEWS=... CORNERS=WC NUM_CORES=1 \
#     run RUN_SCRIPT=scripts/clock_trace.tcl CLOCK_TRACE_ODB=... \
#     CLOCK_TRACE_SDC=... CLOCK_TRACE_SPEF=... CLOCK_TRACE_PINS=... \
#     CLOCK_TRACE_REGISTERS=...
# Without CLOCK_TRACE_SPEF the wires are estimated from placement, clock
# wires on M5 as the tree stages estimate them. A missing input, a pin that
# is not found or a path that ends before a clock port stops with status 1.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc stop { message } {
  puts "clock trace: FAIL: $message"
  exit 1
}
foreach name { CLOCK_TRACE_ODB CLOCK_TRACE_SDC CLOCK_TRACE_PINS CLOCK_TRACE_REGISTERS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { stop "$name is not given" }
}
foreach name { CLOCK_TRACE_ODB CLOCK_TRACE_SDC CLOCK_TRACE_PINS } {
  if { ![file readable $::env($name)] } { stop "cannot read $::env($name)" }
}
read_db $::env(CLOCK_TRACE_ODB)
read_sdc $::env(CLOCK_TRACE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(CLOCK_TRACE_SPEF)] && $::env(CLOCK_TRACE_SPEF) ne "" } {
  if { ![file readable $::env(CLOCK_TRACE_SPEF)] } { stop "cannot read $::env(CLOCK_TRACE_SPEF)" }
  read_spef $::env(CLOCK_TRACE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# the timing graph is built before any pin's arrival is read
report_worst_slack -max

proc trace { pin_name } {
  set lines {}
  set pin [sta::find_pin $pin_name]
  if { $pin eq "" || $pin eq "NULL" } { stop "no pin $pin_name" }
  while { 1 } {
    set net [$pin net]
    if { $net eq "" || $net eq "NULL" } { stop "[get_full_name $pin] has no net" }
    lappend lines [format "  %-64s %8.1f  net %s" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_full_name $net]]
    set drivers [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction==output"]
    if { ![llength $drivers] } {
      if { [llength [get_ports -quiet -of_objects [get_nets [get_full_name $net]]]] } { break }
      stop "[get_full_name $net] has neither a driving pin nor a port"
    }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    lappend lines [format "  %-64s %8.1f  %s" [get_full_name $driver] \
      [get_property $driver arrival_max_rise] [get_property $inst ref_name]]
    set input ""
    foreach candidate [get_pins -of_objects $inst -filter "direction==input"] {
      if { [get_name $candidate] in {A CLK} } { set input $candidate }
    }
    if { $input eq "" } { stop "no clock input on [get_full_name $inst]" }
    set pin $input
  }
  puts "clock path of $pin_name, late rising arrival in ps:"
  puts [join [lreverse $lines] "\n"]
}

set channel [open $::env(CLOCK_TRACE_PINS)]
set pins [lmap line [split [read $channel] "\n"] { expr { [string trim $line] eq "" ? [continue] : [string trim $line] } }]
close $channel
if { ![llength $pins] } { stop "no pin in $::env(CLOCK_TRACE_PINS)" }
foreach pin $pins { trace $pin }

source [file dirname [file normalize [info script]]]/../flow/common/block_ports.tcl
set channel [open $::env(CLOCK_TRACE_REGISTERS) w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rse_forest" } { continue }
  foreach register [block_port_registers [$inst getName]] {
    puts $channel [format "%s %s %.3f" [$inst getName] [$register getName] \
      [get_property [sta::find_pin [$register getName]/CLK] arrival_max_rise]]
  }
}
close $channel
puts "clock trace: done"
