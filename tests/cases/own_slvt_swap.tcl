# Writes the partition's netlist with every third RVT cell swapped for its
# SLVT twin, which lifts the SLVT share above the limit.
read_db $::env(SWAP_SOURCE)
set db [ord::get_db]
set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || ![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_SL twin] } {
    continue
  }
  if { [incr seen] % 3 } { continue }
  set twin [$db findMaster $twin]
  if { $twin != "NULL" && [$inst swapMaster $twin] } { incr swapped }
}
utl::info FLW 954 "$swapped of $seen RVT cells swapped for SLVT"
write_verilog $::env(SWAP_TARGET)
