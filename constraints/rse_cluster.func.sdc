source /opt/signoff/sdc.tcl

# clocks
# The shift mode sets its own periods and scan_en value before it reads this
# file.
if {![info exists ::clk_period]} { set ::clk_period 888.9 }
if {![info exists ::pclk_period]} { set ::pclk_period 5000 }
if {![info exists ::scan_en_value]} { set ::scan_en_value 0 }

create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name pclk -period $::pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan enable
# Held at 0 in func and 1 in shift. The flow leaves it free so that repair
# also sees the shift paths and the registers behind the clock gates.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis $::scan_en_value [get_ports scan_en]
}

# port groups
set doc_inputs   [get_ports {doc_valid doc_data[*]}]
set doc_outputs  [get_ports doc_ready]
set res_inputs   [get_ports res_ready]
set res_outputs  [get_ports {res_valid res_data[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]
  scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]
  scan_out[21] scan_out[22]}]
set apb_scan_in  [get_ports {scan_in[23]}]
set apb_scan_out [get_ports {scan_out[23]}]

# environment
# Every input, clocks included, comes from a kit buffer in the neighbouring
# block.
# The timing views leave the clock ports undriven, because
# write_timing_model would count the buffer's delay into every arc.
if {[info exists ::timing_model] && $::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# the fetch unit and the APB bridge are adjacent: a register input and a short wire
set_load 4 [get_ports {doc_ready apb_prdata[*] apb_pready apb_pslverr}]
# the merge unit is a quadrant away, so the result port drives a repeater and a longer wire
set_load 10 [get_ports {res_valid res_data[*]}]
set_load 4 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have a typical view only, so they take a wider derate.
# Their setup and hold checks are both made 10% larger.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port budgets
# Delays count from the mean clock arrival at the port registers.
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# document port
set_input_delay {*}$core_outside -max 355 $doc_inputs
set_input_delay {*}$core_outside -min 0 $doc_inputs
set_output_delay {*}$core_outside -max 355 $doc_outputs
set_output_delay {*}$core_outside -min 0 $doc_outputs

# result port
set_input_delay {*}$core_outside -max 445 $res_inputs
set_input_delay {*}$core_outside -min 0 $res_inputs
set_output_delay {*}$core_outside -max 445 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# APB
set_input_delay {*}$apb_outside -max 2250 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# Chains 0 to 22 and scan_en are timed on clk, chain 23 on pclk. The tester
# budget is a fifth of the period, which the shift mode's slow clocks make
# generous.
set_input_delay {*}$core_outside -max [expr {0.2 * $::clk_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $::clk_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {0.2 * $::pclk_period}] $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {0.2 * $::pclk_period}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# asynchronous resets
# rst_n and presetn are sampled only by the first stage of a two-stage
# synchronizer, rst_n in clk and presetn in pclk and in clk. The wire to it
# is bounded to one core clock period, and there is no hold check because the
# synchronizer resolves any arrival.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock-domain crossings
# The apply request and its acknowledge pass two-stage synchronizers. The
# shadow parameter set (pclk to clk) and the counter and status snapshots (clk
# to pclk) are held stable from the request until the synchronized handshake
# lets the other side copy them. Every crossing is bounded to one core clock
# period, so data settles before the earliest synchronized edge that can
# release it, and none has a hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
