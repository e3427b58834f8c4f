# usage: tclsh tests/cases/scan_mutate.tcl break|skip|falling NETLIST OUTPUT
# The change is made at the first flop B whose SI comes straight from the QN
# of another flop A. break ties the SI of B low. skip gives B the SI net of A
# and ties that of A low, so A is on no chain. falling makes A a falling-edge
# flop, which shortens the shift by one cycle but not the traced chain.

lassign $argv mode source target
if { $mode ni {break skip falling} || $target eq "" } {
  puts stderr "usage: scan_mutate.tcl break|skip|falling NETLIST OUTPUT"
  exit 1
}
set handle [open $source]
set text [read $handle]
close $handle

# scan flops with their span in the text and their SI and QN nets
set pattern {SDF\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);}
set flops {}
set by_output {}
foreach {span name_span body_span} [regexp -all -inline -indices $pattern $text] {
  set name [string range $text {*}$name_span]
  set body [string range $text {*}$body_span]
  if { [regexp {\.QN\(\s*(\S+)\s*\)} $body -> qn] && [regexp {\.SI\(\s*(\S+)\s*\)} $body -> si] } {
    lappend flops [list $name $span $si]
    dict set by_output $qn [llength $flops]
  }
}

set changes {}
foreach flop $flops {
  lassign $flop name span si
  if { ![dict exists $by_output $si] } { continue }
  lassign [lindex $flops [expr { [dict get $by_output $si] - 1 }]] before before_span before_si
  set instance [string range $text {*}$span]
  set before_instance [string range $text {*}$before_span]
  switch $mode {
    break {
      lappend changes $span [regsub {\.SI\([^()]*\)} $instance ".SI(1'b0)"]
    }
    skip {
      lappend changes $span [regsub {\.SI\([^()]*\)} $instance ".SI($before_si )"]
      lappend changes $before_span [regsub {\.SI\([^()]*\)} $before_instance ".SI(1'b0)"]
    }
    falling {
      lappend changes $before_span [regsub {^SDFH} $before_instance SDFL]
    }
  }
  puts "$mode: $before, then $name"
  break
}
if { ![llength $changes] } {
  puts stderr "no flop is fed straight from another flop in $source"
  exit 1
}

# later spans first, so that the earlier ones keep their place
foreach {span changed} [lsort -stride 2 -decreasing -integer -index {0 0} $changes] {
  set text [string replace $text {*}$span $changed]
}
set handle [open $target w]
puts -nonewline $handle $text
close $handle
