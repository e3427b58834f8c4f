source $::env(COMMON_FLOW)/stage_report.tcl

# the common stage report and the node loop of one lane at each corner
proc forest_stage_report { file } {
  stage_report $file

  # STA's full names come escaped, so they serve as patterns
  # cycle a: node word from the SRAM through the feature select to a register
  # cycle b: registered fields through the compare and next address to the SRAM
  set ram [lindex [lsort [lmap inst [get_cells -hierarchical *u_node_ram/u_ram] { get_full_name $inst }]] 0]
  set lane [string range $ram 0 [expr { [string first /u_node_ram $ram] - 1 }]]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      report_checks -from [get_pins $ram/clk] -through [get_pins $ram/rd_out*] \
        -path_delay $side -scenes $scene -digits 1 -fields {slew cap fanout} >> $file
      report_checks -from [get_pins $lane/feature*/CLK] -to [get_pins $ram/addr_in*] \
        -path_delay $side -scenes $scene -digits 1 -fields {slew cap fanout} >> $file
    }
  }
}
