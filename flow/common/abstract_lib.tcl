# Liberty view of a routed block's database ABSTRACT_STAGE at the one corner
# in CORNERS, written to ABSTRACT_DIR from the functional constraints in
# VIEW_SDC. Each corner has a
# session of its own, because with several loaded every view gets the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# parasitics ahead of the constraints, whose port budgets measure the tree
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name \
  $::env(ABSTRACT_DIR)/${name}_$corner.lib

# clock reference of the port budgets
# The SDC counts every port budget from the register nearest the mean clock
# arrival of the block's registers. Its latency from the clock pin, late and
# early, is written beside the view, so that the top can measure the budgets
# and place the clock pin against the same reference.
set registers {}
foreach pin [all_registers -clock_pins] {
  if { ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } { continue }
  lappend registers [list [get_full_name $pin] $late $early]
}
if { ![llength $registers] } {
  utl::error FLW 901 "no clocked register in $name"
}
set mean [expr { [tcl::mathop::+ {*}[lmap register $registers { expr { ([lindex $register 1] + [lindex $register 2]) / 2 } }]] / [llength $registers] }]
set reference [lindex [lsort -real -index 0 [lmap register $registers {
  list [expr { abs(([lindex $register 1] + [lindex $register 2]) / 2 - $mean) }] {*}$register }]] 0]
set file [open $::env(ABSTRACT_DIR)/${name}_$corner.reference w]
puts $file "corner $corner"
puts $file "registers [llength $registers]"
puts $file [format "mean_ps %.1f" $mean]
puts $file "reference_pin [lindex $reference 1]"
puts $file [format "late_ps %.1f" [lindex $reference 2]]
puts $file [format "early_ps %.1f" [lindex $reference 3]]
close $file

# input transition limit
# The block's sign-off drives every input with a BUFx4_ASAP7_75t_R. Each
# input pin of the view gets the transition of that buffer at the block's
# clock port plus ABSTRACT_TRANSITION_MARGIN percent, so that the top repairs
# and signs off the edges that the block was timed with.
set clock_port [get_ports [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
set limit [expr { max([get_property $clock_port slew_max_rise], [get_property $clock_port slew_max_fall]) \
  * (1 + $::env(ABSTRACT_TRANSITION_MARGIN) / 100.0) }]
set file $::env(ABSTRACT_DIR)/${name}_$corner.lib
set channel [open $file]
set text [read $channel]
close $channel
set pins 0
set lines {}
set pin ""
foreach line [split $text "\n"] {
  lappend lines $line
  if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } { continue }
  if { $pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
    lappend lines [format "%smax_transition : %.1f;" $indent $limit]
    incr pins
    set pin ""
  }
  if { [regexp {^\s*direction\s*:} $line] } { set pin "" }
}
if { !$pins } {
  utl::error FLW 905 "no input pin found in $file"
}
set channel [open $file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
utl::info FLW 905 [format "%d input pins of %s limited to %.1f ps" $pins [file tail $file] $limit]
