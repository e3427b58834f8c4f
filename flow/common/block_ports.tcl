proc block_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

# The registers at a hardened block's functional ports, found through the
# buffers and inverters between them in the database. The block's ports are
# registered at both ends, and get_fanin on its pins crashes OpenSTA.
proc block_port_registers { name } {
  set registers [dict create]
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
    if { [string match scan_* [[$iterm getMTerm] getName]] } { continue }
    if { [$iterm isInputSignal] } {
      set driver [block_net_driver $net]
      while { $driver != "NULL" } {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if { [string match SDFH* $master] } {
          dict set registers [$cell getName] $cell
          break
        }
        if { ![regexp {^(BUF|INV|HB)} $master] } { break }
        set driver [block_net_driver [[$cell findITerm A] getNet]]
      }
    } else {
      set nets [list $net]
      for { set depth 0 } { $depth < 12 && [llength $nets] } { incr depth } {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if { ![$load isInputSignal] } { continue }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if { [string match SDFH* $master] && [[$load getMTerm] getName] == "D" } {
              dict set registers [$cell getName] $cell
            } elseif { [regexp {^(BUF|INV|HB)} $master] } {
              lappend next [[$cell findITerm Y] getNet]
            }
          }
        }
        set nets $next
      }
    }
  }
  return [dict values $registers]
}

# latency of the block's reference register from its clock pin, at one
# corner, from the file that the block's abstract step writes beside its view
proc block_reference_latency { file } {
  if { ![file readable $file] } {
    utl::error FLW 902 "cannot read the block's clock reference $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^late_ps ([-0-9.]+)$} $text -> late] } {
    utl::error FLW 902 "no late_ps in $file"
  }
  return $late
}

# late rising arrival at a pin in each corner of the session, in ps
# The pin property gives only the latest over all corners, so the paths at
# the pin are read one by one. The corner is the second word of a path's tag.
proc block_corner_arrivals { pin_name } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) } [$path tag] -> corner] } { continue }
    set time [sta::time_sta_ui [$path arrival]]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  if { ![dict size $found] } { utl::error FLW 903 "no clock arrival at $pin_name" }
  return $found
}
