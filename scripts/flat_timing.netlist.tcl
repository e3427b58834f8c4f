# Netlist of a placed top for trying flat timing before the top is routed.
# Physical-only cells are left out, as in the flow's 6_final.v, because they
# have no Liberty view and would link as black boxes.
read_db $::env(FLAT_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_VERILOG)

# Placement-estimated parasitics stand in for the top's SPEF. They know no
# clock tree, so the top's figures from them are not timing results.
if {[info exists ::env(FLAT_ESTIMATED_SPEF)] && $::env(FLAT_ESTIMATED_SPEF) ne ""} {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATED_SPEF)
}
