# Partition clock pins against the top's port registers, an edit of the ECO
# stage made once the nets of the first edits are estimated
# The project's clock report holds each partition's port registers, at its
# clock pin's late arrival plus the partition's own port-register latency,
# within 30 ps of the late mean of the top's functional port registers at SS
# and at FF. The clock-tree stage balances the partitions' taps at SS alone,
# and the top's port registers, behind long gated wires, scale less from SS
# to FF than the partitions' trees: on the second ECO result of
# cluster-route-6, u_forest0 and u_forest1 read -12.3 and -8.4 ps at SS and
# -47.0 and -43.3 ps at FF. The stage's own estimate of those offsets, made
# here before routing, read them 21 to 27 ps higher, so the offsets come
# from the clock report of the routed result: ECO_BLOCK_OFFSETS gives each
# partition's offset in each scene. A partition whose largest offset
# exceeds ECO_BLOCK_LIMIT ps gets the chain of up to three cells of
# ECO_BLOCK_CELLS beside its pin that brings that largest offset nearest
# zero, if any chain improves it. Each cell's delay in each scene is
# measured once at the pin, and a chain is taken as the sum of its cells.
proc eco_block_late_latency { pin } {
  sta::worst_slack_cmd max
  set found [dict create]
  dict for { key time } [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner
    dict set found $corner [sta::time_sta_ui $time]
  }
  return $found
}

proc eco_block_worst { offsets } {
  tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr { abs($value) } }]
}

proc eco_block_text { offsets } {
  join [lmap { scene value } $offsets { format "%s %+.1f" $scene $value }] ", "
}

# a cell of MASTER between SOURCE and the pin, beside the pin's driver
proc eco_block_insert { pin source master x y } {
  set block [ord::get_db_block]
  set name eco_block_clock_[incr ::eco_block_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  $pin connect $output
  return $buffer
}

set block_offsets [dict create {*}$::env(ECO_BLOCK_OFFSETS)]
set cells {}
foreach name $::env(ECO_BLOCK_CELLS) {
  set master [$db findMaster $name]
  if { $master eq "NULL" } { utl::error FLW 900 "no cell $name in ECO_BLOCK_CELLS" }
  lappend cells $master
}
set chains {}
foreach first $cells {
  lappend chains [list $first]
  foreach second $cells {
    lappend chains [list $first $second]
    foreach third $cells { lappend chains [list $first $second $third] }
  }
}
set ::eco_block_buffers 0
dict for { name offsets } $block_offsets {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { utl::error FLW 900 "no partition $name of ECO_BLOCK_OFFSETS" }
  foreach scene [sta::scenes] {
    if { ![dict exists $offsets $scene] } { utl::error FLW 900 "ECO_BLOCK_OFFSETS gives $name no offset at $scene" }
  }
  if { [eco_block_worst $offsets] <= $::env(ECO_BLOCK_LIMIT) } {
    utl::info FLW 899 "$name: port registers at [eco_block_text $offsets] ps from the top's, kept"
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [eco_clock_driver $net]
  if { $driver eq "" } { utl::error FLW 900 "no driver of $name's clock pin" }
  set x [[$driver getBBox] xMin]
  set y [[$driver getBBox] yMin]
  # each cell's delay in each scene, measured on one cell at the pin
  set sta_pin [sta::find_pin $name/clk]
  set before [eco_block_late_latency $sta_pin]
  set first [eco_block_insert $pin $net [lindex $cells 0] $x $y]
  set delays [dict create]
  foreach master $cells {
    $first swapMaster $master
    set after [eco_block_late_latency $sta_pin]
    foreach scene [sta::scenes] {
      dict set delays $master $scene [expr { [dict get $after $scene] - [dict get $before $scene] }]
    }
  }
  set best {}
  set best_offsets $offsets
  foreach chain $chains {
    set predicted [dict create]
    foreach scene [sta::scenes] {
      set value [dict get $offsets $scene]
      foreach master $chain {
        set value [expr { $value + [dict get $delays $master $scene] }]
      }
      dict set predicted $scene $value
    }
    if { [eco_block_worst $predicted] < [eco_block_worst $best_offsets] } {
      set best $chain
      set best_offsets $predicted
    }
  }
  if { ![llength $best] } {
    $pin disconnect
    $pin connect $net
    set output [[$first findITerm Y] getNet]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    incr ::eco_block_buffers -1
    utl::warn FLW 900 "$name: port registers at [eco_block_text $offsets] ps from the top's, and no chain improves it"
    continue
  }
  $first swapMaster [lindex $best 0]
  foreach master [lrange $best 1 end] {
    eco_block_insert $pin [$pin getNet] $master $x $y
  }
  set after [eco_block_late_latency $sta_pin]
  utl::info FLW 899 [format "%s: port registers at %s ps from the top's; %s ahead of its clock pin, %s ps later there, expected at %s ps" \
    $name [eco_block_text $offsets] [join [lmap master $best { $master getName }] " and "] \
    [eco_block_text [dict map { scene value } $after { expr { $value - [dict get $before $scene] } }]] \
    [eco_block_text $best_offsets]]
}
utl::info FLW 899 "$::eco_block_buffers cells ahead of partition clock pins"
