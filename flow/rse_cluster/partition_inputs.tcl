# partition input drivers
# The partition's sign-off drives every input with a BUFx4_ASAP7_75t_R. The
# feature bus ends each stage register in an INVx1, which over the 23 um to
# the pins beside a queue SRAM gave 127 ps of transition and 111 ps of delay
# (cluster-eco-3), and the partition's first cell then slowed by 35 ps. Each
# inverter or buffer that drives a partition input takes the strength of
# CLUSTER_PARTITION_DRIVE in its own kind and threshold voltage.
set block [ord::get_db_block]
set strength $::env(CLUSTER_PARTITION_DRIVE)
set swapped 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rse_forest" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      set cell [$driver getInst]
      if { ![regexp {^(INV|BUF)x([0-9]+)(f?)(_ASAP7_75t_\w+)$} [[$cell getMaster] getName] -> kind size fast suffix] } {
        continue
      }
      if { $size >= $strength } { continue }
      set master [[ord::get_db] findMaster ${kind}x$strength$suffix]
      if { $master == "NULL" } { utl::error FLW 904 "no ${kind}x$strength$suffix for [$cell getName]" }
      $cell swapMaster $master
      incr swapped
    }
  }
}
utl::info FLW 904 "$swapped drivers of partition inputs raised to x$strength"
