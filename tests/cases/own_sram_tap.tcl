# Writes a copy of the partition with the clock pin of MOVE_SRAM taken off its
# tap and put on the leaf net of a register of its own lane, for the clock
# report to reject.
read_db $::env(MOVE_SOURCE)
set block [ord::get_db_block]
set sram [$block findInst $::env(MOVE_SRAM)]
if { $sram == "NULL" || ![regexp {^(.*lane[^/]*/)} [$sram getName] -> lane] } {
  utl::error FLW 951 "no lane SRAM $::env(MOVE_SRAM)"
}
set leaf "NULL"
foreach inst [$block getInsts] {
  if { [string first $lane [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]] } {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if { $leaf == "NULL" } {
  utl::error FLW 952 "no register in lane $lane"
}
set pin [$sram findITerm clk]
utl::info FLW 953 "[$sram getName]/clk moved from [[$pin getNet] getName] to [$leaf getName]"
$pin disconnect
$pin connect $leaf
write_db $::env(MOVE_TARGET)
