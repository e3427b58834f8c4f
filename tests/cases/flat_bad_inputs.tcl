# Writes two inputs that flat timing must refuse: the partition's SPEF cut
# after half of its nets, and the top's netlist with u_forest3 renamed to
# u_forest9. Usage: tclsh flat_bad_inputs.tcl SPEF NETLIST FOLDER
lassign $argv spef netlist folder
file mkdir $folder

set source [open $spef]
set nets 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} { incr nets }
}
close $source
if {$nets < 2} { error "$spef holds $nets nets" }

# the cut falls on a net boundary, so the file still parses
set source [open $spef]
set target [open $folder/truncated.spef w]
set kept 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line] && [incr kept] > $nets / 2} break
  puts $target $line
}
close $source
close $target

set source [open $netlist]
set text [read $source]
close $source
set count [regsub -all {\mrse_forest u_forest3 \(} $text {rse_forest u_forest9 (} text]
if {$count != 1} { error "$netlist instantiates u_forest3 $count times" }
set target [open $folder/renamed.v w]
puts -nonewline $target $text
close $target
