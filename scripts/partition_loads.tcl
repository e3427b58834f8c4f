# Load on every output pin of every partition instance in the routed top,
# against the load that the partition's constraints assume (set_load on all
# outputs). Run in sta with:
#   LOADS_LIBERTY  Liberty files of the top at the slow corner, the
#                  partition's view among them
#   LOADS_NETLIST  the top's netlist
#   LOADS_SPEF     the top's extracted parasitics
#   LOADS_DESIGN   the top's module
#   LOADS_BLOCK    the partition's cell name
#   LOADS_LIMIT    the assumed load, fF
# Each pin's load is the top's net on it as sta reports it: its wire and its
# load pins, without the driving pin's own capacitance. Prints one line for each
# instance, a FAIL line for each pin above the limit and a last line
# 'partition loads: PASS' or 'partition loads: FAIL'. A missing input, an
# unread report line or a pin without a net fails.

proc fail { message } {
  puts "partition loads: FAIL: $message"
  exit 1
}

proc given { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not given"
  }
  return $::env($name)
}

foreach name { LOADS_LIBERTY LOADS_NETLIST LOADS_SPEF } {
  foreach file [given $name] {
    if { ![file isfile $file] || ![file readable $file] } {
      fail "cannot read $file ($name)"
    }
  }
}
set limit [given LOADS_LIMIT]
if { ![string is double -strict $limit] } {
  fail "LOADS_LIMIT is not a number: $limit"
}

set_cmd_units -capacitance fF -time ps
foreach file [given LOADS_LIBERTY] {
  read_liberty $file
}
read_verilog [given LOADS_NETLIST]
link_design [given LOADS_DESIGN]
read_spef [given LOADS_SPEF]

set block [given LOADS_BLOCK]
set instances [get_cells -hierarchical -quiet -filter "ref_name == $block" *]
if { ![llength $instances] } {
  fail "no instance of $block in [given LOADS_DESIGN]"
}

set failed 0
foreach inst [lsort [lmap cell $instances { get_full_name $cell }]] {
  set pins [get_pins -quiet -filter "direction == output" $inst/*]
  if { ![llength $pins] } {
    fail "$inst has no output pin"
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      fail "$pin_name drives no net"
    }
    # with_output_to_variable runs its body in its own scope
    set ::loads_net [get_full_name $net]
    set text ""
    set error [with_output_to_variable text { report_net -digits 3 $::loads_net }]
    if { $error ne "" } {
      fail "report_net on [get_full_name $net]: $error"
    }
    # the load outside the pin: the wire and the load pins, without the
    # driving pin's own capacitance, which report_net counts among the pins
    if { ![regexp -line {^\s*Wire capacitance:\s*([0-9]+(?:\.[0-9]+)?)(-([0-9]+(?:\.[0-9]+)?))?\s*$} $text -> low - high] } {
      fail "no wire capacitance read for [get_full_name $net]: [string trim $text]"
    }
    set load [expr { $high eq "" ? $low : max($low, $high) }]
    set section ""
    set loads 0
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(Driver|Load) pins\s*$} $line -> section] } { continue }
      if { $section ne "Load" || [string trim $line] eq "" } { continue }
      if { [regexp {\s(input|output|bidirect)\s+port\s*$} $line] } {
        incr loads
        continue
      }
      if { ![regexp {\s([0-9]+(?:\.[0-9]+)?)(-([0-9]+(?:\.[0-9]+)?))?\s*$} $line -> low - high] } {
        fail "unread load pin line for [get_full_name $net]: [string trim $line]"
      }
      set load [expr { $load + ($high eq "" ? $low : max($low, $high)) }]
      incr loads
    }
    if { !$loads } {
      fail "no load pin read for [get_full_name $net]"
    }
    if { $load > $worst } {
      set worst $load
      set worst_pin $pin_name
    }
    if { $load > $limit } {
      puts [format "FAIL: %s load %.2f fF above %.2f fF" $pin_name $load $limit]
      incr failed
    }
  }
  puts [format "%s: %d outputs, largest load %.2f fF at %s" $inst [llength $pins] $worst $worst_pin]
}
if { $failed } {
  puts "partition loads: FAIL, $failed pins above $limit fF"
  exit 1
}
puts "partition loads: PASS, every output within $limit fF"
